# Electrical and setup ECO on the routed database
source flow/common.tcl
source flow/backend.tcl
set start [clock seconds]
open_design $build_dir/droute.odb
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
set ::clock_tree_built 1
read_constraints $func_sdc
set_wires
set block [ord::get_db_block]

# Take out fill, to give the edits room
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_cells 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_cells
  }
}
if {$fill_cells} {
  remove_fillers
}
puts "ECO: $fill_cells fill cells removed"

# Time with the routed wires
# Sign-off's extraction found long routed nets that the global-route estimate had missed, driven by
# buf_2 and one-fold gates at up to 3 ns of slew.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
proc report_eco {label report} {
  report_check_types -scenes slow -max_slew -max_capacitance -violators > $report
  set text [read [set file [open $report]]]
  close $file
  set capacitance_at [string first "max capacitance" $text]
  if {$capacitance_at < 0} {
    set capacitance_at [string length $text]
  }
  set slew [regexp -all {\(VIOLATED\)} [string range $text 0 $capacitance_at]]
  set capacitance [regexp -all {\(VIOLATED\)} [string range $text $capacitance_at end]]
  puts [format "ECO: %s: setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns, slew violators %d, capacitance violators %d" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] $slew $capacitance]
}
report_eco "routed" $build_dir/eco_drv_before.rpt

# Note each net's pins, their cells and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and load, then setup by sizing alone
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_last_gasp

# Legalize with unchanged cells locked, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, moved or changed hands
# This covers nets split by a new buffer and nets of swapped pins, whose cells keep their place
# and size.
set touched 0
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: $changed nets changed, $touched of them lose their wires"

# Drop every kept wire that has an extended or truncated end
# Beside nets that it lays again, the router turned such wires into diagonal segments (DRT-1010)
# and stopped. On the first run this hit 35 unedited nets to SRAM and port pins.
set extended 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  $decoder begin $wire
  set opcode [$decoder next]
  while {$opcode != $odb::dbWireDecoder_END_DECODE && $opcode != $odb::dbWireDecoder_POINT_EXT} {
    set opcode [$decoder next]
  }
  if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
    odb::dbWire_destroy $wire
    incr extended
  }
}
puts "ECO: $extended nets with extended wire ends lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Route the touched nets, and repair antennas that they bring
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $threads
set route_start [clock seconds]
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/eco_antennas.rpt]
set rounds 0
while {$violations && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  incr rounds
  set violations [check_antennas -report_file $build_dir/eco_antennas.rpt]
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set markers 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set text [read [set file [open $build_dir/eco_drc.rpt]]]
  close $file
  set markers [regexp -all -line {^\s*violation type} $text]
}

# Fill again what was filled, and tie new cells to the grid
if {$fill_cells} {
  filler_placement $fill_masters
}
global_connect

# Time the patched wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef $build_dir/eco_after.spef
report_eco "after the ECO" $build_dir/eco_drv.rpt
report_stage eco
set minutes [expr {([clock seconds] - $start) / 60.0}]
report_figures eco [list "nets_rerouted [expr {$changed + $extended}]" "nets_changed $changed" \
  "router_violations $markers" "antenna_violations $violations" "antenna_rounds $rounds" \
  [format "route_minutes %.1f" $route_minutes] [format "run_minutes %.1f" $minutes]]
write_db $build_dir/eco.odb
