# Port timing for the views check
source flow/common.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni $corner_names} {
  puts "Views STA: FAIL: VIEW_CORNER must be one of $corner_names, not '$corner'"
  exit 1
}
set view_dir $build_dir/views
set check_dir $build_dir/views_check
file mkdir $check_dir
set spef [file normalize $build_dir/final_$corner.spef]
set mode_view $view_dir/${design}_func.sdc
foreach file [list $build_dir/final.odb $spef $mode_view] {
  if {![file exists $file]} {
    puts "Views STA: FAIL: no $file"
    exit 1
  }
}

# Open the routed block at one corner with the flow's extraction
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
read_db $build_dir/final.odb
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $spef

# Take each port's clock from the mode view
set source [open $mode_view]
set port_clocks [dict create]
set port_loads [dict create]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set port_loads $port $load
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> direction clock port]} {
    if {[dict exists $port_clocks $port] && [dict get $port_clocks $port] ne $clock} {
      puts "Views STA: FAIL: $port is timed against both [dict get $port_clocks $port] and $clock"
      exit 1
    }
    dict set port_clocks $port $clock
  }
}
close $source
if {[dict size $port_clocks] == 0} {
  puts "Views STA: FAIL: no port delays in $mode_view"
  exit 1
}

# Read the mode without port delays, derates, uncertainty and delay bounds
# The timing model leaves all of these out, so the figures do too, with every port at 0 ns against
# its clock at the pin and an ideal transition at the inputs.
set source [open $func_sdc]
set text [read $source]
close $source
set dropped {set_driving_cell set_timing_derate set_clock_uncertainty set_input_delay set_output_delay set_max_delay}
foreach command $dropped {
  regsub -all -line "^\\s*$command\\M.*\$" $text "" text
}
regsub -all -line {^\s*set (core|axi)_arrival .*$} $text "" text
set check_sdc $check_dir/ports_$corner.sdc
set output [open $check_sdc w]
puts -nonewline $output $text
close $output
read_constraints $check_sdc
set_propagated_clock [all_clocks]

# Put every port at 0 against its clock
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

# Worst path of one kind from or to a port
# find_timing_paths gives the worst path of each path group, and recovery checks have a group of
# their own, so the worst of all groups is picked here.
proc worst_path {side edge direction port} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -${edge}_to [get_ports $port] -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Write the figures of every port
set report [open $check_dir/sta_$corner.txt w]
puts $report "corner $corner"
puts $report "parasitics $spef"
set ports 0
set arcs 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    utl::teeStringBegin
    report_net -digits 6 $name
    set net_report [utl::teeStringEnd]
    if {![regexp {Total capacitance: *([0-9.eE+]+)(?:-([0-9.eE+]+))?} $net_report -> low high]} {
      puts "Views STA: FAIL: no capacitance for $name"
      exit 1
    }
    puts $report "capacitance $name [expr {$high eq "" ? $low : $high}]"
  }
  incr ports
  if {![dict exists $port_clocks $name]} {
    puts $report "unclocked $name"
    continue
  }
  set clock [dict get $port_clocks $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach {kind side} {setup max hold min} {
        set path [worst_path $side $edge input $name]
        if {$path eq ""} {
          puts $report "$kind $name $clock $edge none"
          continue
        }
        set capture [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        set margin [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        puts $report [format "%s %s %s %s %.5f %s" $kind $name $capture $edge $margin [get_full_name [get_property $path endpoint]]]
        incr arcs
      }
    } else {
      set path [worst_path max $edge output $name]
      if {$path eq ""} {
        puts $report "output $name $clock $edge none"
        continue
      }
      set launch [get_name [get_property $path startpoint_clock]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set load [expr {[dict exists $port_loads $name] ? [dict get $port_loads $name] : 0.0}]
      puts $report [format "output %s %s %s %.5f load %.5f" $name $launch $edge $arrival $load]
      incr arcs
    }
  }
}
close $report
puts "Views STA: $ports ports, $arcs arcs at the $corner corner in $check_dir/sta_$corner.txt"
