# Constraints view of one mode
# Run as: VIEW_MODE=func openroad -exit flow/views_mode.tcl, after the extract stage
source flow/common.tcl
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set mode_sdcs [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdcs $mode]} {
  error "VIEW_MODE must be one of [dict keys $mode_sdcs], not '$mode'"
}
set mode_sdc [dict get $mode_sdcs $mode]
set view_dir $build_dir/views

# Open the finished block with both corners and the flow's extraction of each
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
read_db $build_dir/final.odb
read_corner_libs
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Resolve the mode against the built tree and write it out
# The written file names the reference registers and clock settings outright, so the integrator
# reads it without this project's clock-arrival procedures. Each mode takes a session of its own,
# because port delays with a reference pin can't be replaced in OpenSTA.
set ::clock_tree_built 1
read_constraints $mode_sdc
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "Views: wrote $view_dir/${design}_$mode.sdc"

# Report the slack of the paths between the two clocks
# An offset of axi_clk against clk at the pins adds to one direction's setup and takes from its hold,
# so these slacks bound the offset that the block tolerates at each corner.
set report [open $build_dir/views_${mode}_crossings.rpt w]
foreach corner $corner_names {
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no $side path from $from to $to at the $corner corner"
      }
      set line [format "%s %s_to_%s %s_slack_ns %.3f" $corner $from $to [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      puts $line
      puts $report $line
    }
  }
}
close $report

# Report the worst slack at every port
set report [open $build_dir/views_${mode}_ports.rpt w]
foreach corner $corner_names {
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
      set through -from
    } else {
      set through -to
    }
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths $through $port -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      puts $report [format "%s %s %s %s" $corner [get_full_name $port] $kind [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    }
  }
}
close $report
puts "Views: wrote $build_dir/views_${mode}_crossings.rpt and $build_dir/views_${mode}_ports.rpt"
