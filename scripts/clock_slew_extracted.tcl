# Clock slew, estimate against extraction
source flow/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "Clock slew: FAIL: no $file"
    exit 1
  }
}

# Open the routed database at the typical corner, where sign-off holds clock slew to 150 ps
puts "Clock slew: $database at the typical corner"
set_thread_count 1
read_db $database
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "Clock slew: FAIL: $database has no routed wires"
  exit 1
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_constraints $func_sdc

# Estimate with nominal wire capacitance
# set_wires names the slow and fast corners unless it is given the session's one, and this session
# has a single unnamed corner, so the typical corner is added with the extraction's nominal scale.
dict set corner_capacitance_scale typical 1.0
set_wires typical

# Read the slew at every register clock pin
proc clock_slews {} {
  sta::worst_slack -max
  set slews [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
  }
  return $slews
}

# Estimate from placement, then read the flow's nominal extraction
estimate_parasitics -placement
set estimated [clock_slews]
read_spef $spef
set extracted [clock_slews]

# Compare pin by pin
set ratios {}
set worst {}
dict for {pin slew} $extracted {
  set estimate [dict get $estimated $pin]
  if {$estimate <= 0.0} {
    puts "Clock slew: FAIL: no estimate at $pin"
    exit 1
  }
  lappend ratios [expr {$slew / $estimate}]
  lappend worst [list $slew $estimate $pin]
}
set ratios [lsort -real $ratios]
set count [llength $ratios]
if {$count == 0 || [lindex $ratios 0] == 1.0 && [lindex $ratios end] == 1.0} {
  puts "Clock slew: FAIL: $spef changed no clock pin's slew"
  exit 1
}
set lines [list [format "pins %d extracted_over_estimate median %.2f p99 %.2f max %.2f" $count \
  [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {int($count * 0.99)}]] [lindex $ratios end]]]
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry slew estimate pin
  lappend lines [format "pin %s extracted_ps %.1f estimated_ps %.1f" $pin [expr {$slew * 1e3}] [expr {$estimate * 1e3}]]
}

# Write the report
set report [open $build_dir/clock_slew_typical.rpt w]
puts $report "database $database"
puts $report "spef $spef"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
