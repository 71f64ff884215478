# Clock tree report
source flow/common.tcl

# Pick the wires
# The figure of record reads the finished database with the flow's extraction of its corner.
# CLOCK_WIRES=estimate reads the tree database on placement or global-route estimates instead,
# and its figures are printed but not judged.
set wires [expr {[info exists ::env(CLOCK_WIRES)] ? $::env(CLOCK_WIRES) : "extracted"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$wires ni {extracted estimate}} {
  puts "Clock report: FAIL: CLOCK_WIRES must be extracted or estimate, not '$wires'"
  exit 1
}
if {$corner ni $corner_names} {
  puts "Clock report: FAIL: no corner $corner"
  exit 1
}
if {$mode ni {func shift}} {
  puts "Clock report: FAIL: no mode $mode"
  exit 1
}
set default_database [expr {$wires eq "extracted" ? "$build_dir/final.odb" : "$build_dir/cts.odb"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : $default_database}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final_$corner.spef"}]
set suffix [expr {$wires eq "extracted" ? "" : "_estimate"}]
set report_file $build_dir/clock_report_${mode}_$corner$suffix.rpt
file delete $report_file

# Check the inputs
if {![file exists $database]} {
  puts "Clock report: FAIL: no database $database"
  exit 1
}
if {$wires eq "extracted" && ![file exists $spef]} {
  puts "Clock report: FAIL: no SPEF $spef"
  exit 1
}

# Limits at each corner
# The SRAM lead scales with the cells' delay, so the fast corner keeps only a lower bound.
set limits [dict create \
  slow {skew 0.30 offset 0.10 lead_min 0.35 lead_max 0.65 fanout 8} \
  fast {skew 0.20 offset 0.08 lead_min 0.15 lead_max 0.65 fanout 8}]
foreach {key name} {skew CLOCK_SKEW_LIMIT offset CLOCK_OFFSET_LIMIT lead_min CLOCK_LEAD_MIN lead_max CLOCK_LEAD_MAX} {
  if {[info exists ::env($name)]} {
    puts "Clock report: $key limit set to $::env($name) by $name"
    dict set limits $corner $key $::env($name)
  }
}
set limit [dict get $limits $corner]

# Open the database at one corner
set_thread_count 4
read_db $database
set ::clock_tree_built 1
set sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
if {$wires eq "extracted"} {
  puts "Clock report: $database with $spef at the $corner corner in $mode mode"
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }

  # Read the wires ahead of the constraints, whose port budgets count from the clock arrivals
  read_spef -corner $corner $spef
  read_constraints $sdc
  set source "extracted $spef"
} else {
  puts "Clock report: $database at the $corner corner in $mode mode, estimate only"
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_constraints $sdc
  set_wires $corner
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "estimate global_routing"
  } else {
    estimate_parasitics -placement
    set source "estimate placement"
  }
}
sta::worst_slack -max
set block [ord::get_db_block]

set failures {}
set gaps {}
set lines {}
proc note {line} {
  global lines wires
  puts "$wires $line"
  lappend lines $line
}

# Insertion at every flop of each clock
# Insertion is the late arrival of the rising edge at the clock pin, counted from the clock's port
# with the constraints' derates. Skew is the largest minus the smallest insertion over one clock.
set means [dict create]
foreach clock {clk axi_clk} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} {
    lappend gaps "$clock reaches no flop"
    continue
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  dict set means $clock $mean
  note [format "%s flops %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
    $clock [llength $values] [lindex $values 0] $mean [lindex $values end] $skew]
  if {$skew > [dict get $limit skew]} {
    lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew [dict get $limit skew]]
  }
}

# Offset between the two clocks' means
if {[dict size $means] == 2} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means clk]}]
  note [format "axi_clk_offset_ns %.3f" $offset]
  if {abs($offset) > [dict get $limit offset]} {
    lappend failures [format "axi_clk mean is %.3f ns off the clk mean, over %.3f" $offset [dict get $limit offset]]
  }
}

# Lead of each SRAM clock pin over the core flops
# The lead is the core flops' mean insertion minus the insertion at the SRAM's clock pin.
set macros 0
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set pin [sta::find_pin [$inst getName]/A_CLK]
  if {$pin eq "" || ![dict exists $means clk]} {
    lappend gaps "no insertion at [$inst getName]/A_CLK"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set lead [expr {[dict get $means clk] - $arrival}]
  lappend leads $lead
  note [format "sram %s insertion_ns %.3f lead_ns %.3f" [$inst getName] $arrival $lead]
  if {$lead < [dict get $limit lead_min] || $lead > [dict get $limit lead_max]} {
    lappend failures [format "%s leads by %.3f ns, outside %.2f to %.2f" [$inst getName] $lead \
      [dict get $limit lead_min] [dict get $limit lead_max]]
  }
}
if {$macros == 0} {
  lappend gaps "no SRAM in $database"
}
if {[llength $leads]} {
  note [format "sram_lead_mean_ns %.3f" [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
}

# Fanout of every net in the clock trees
# The walk passes through buffers, inverters and clock gates, and stops at any other cell. Every
# clock net must drive at most 8 pins.
set widest 0
set widest_net ""
set nets 0
set clock_drivers {}
foreach clock {clk axi_clk} {
  set frontier [list [[$block findBTerm $clock] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_drivers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend clock_drivers [$bterm getName]
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
}
note "clock_nets $nets max_fanout $widest ($widest_net)"
if {$widest > [dict get $limit fanout]} {
  lappend failures "clock net $widest_net drives $widest pins, over [dict get $limit fanout]"
}

# Check that the SPEF covers every clock net
# A net that the SPEF misses is timed without wire, which would make the tree look faster.
if {$wires eq "extracted"} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    lappend gaps "no annotation summary from report_parasitic_annotation"
  } else {
    set missing [dict create]
    foreach line [split $text \n] {
      dict set missing [string map {\\ ""} [string trim $line]] 1
    }
    set bare {}
    foreach driver $clock_drivers {
      if {[dict exists $missing $driver]} {
        lappend bare $driver
      }
    }
    note "unannotated_drivers $unannotated partially_unannotated_drivers $partial clock_drivers_unannotated [llength $bare]"
    if {[llength $bare]} {
      lappend gaps "clock nets without extracted wires ([llength $bare], first [lindex $bare 0])"
    }
  }
}

# Record the slack in this mode
note [format "setup_wns_ns %.3f hold_wns_ns %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the report
set report [open $report_file w]
puts $report "database $database"
puts $report "wires $source"
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "limits [dict get $limits $corner]"
foreach line $lines {
  puts $report $line
}

# Judge the extracted figures only
# A figure that could not be measured fails the estimate too.
if {$wires eq "estimate"} {
  foreach failure $failures {
    puts $report "over $failure (estimate, not judged)"
    puts "Clock report: estimate over a limit, not judged: $failure"
  }
  set failures {}
}
set failures [concat $gaps $failures]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "Clock report: FAIL: $failure"
}
puts $report "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
if {[llength $failures]} {
  exit 1
}
if {$wires eq "estimate"} {
  puts "Clock report: estimate written to $report_file"
} else {
  puts "Clock report: $corner corner in $mode mode within limits on the extracted wires"
}
