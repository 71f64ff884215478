# Electrical, setup and hold ECO on the routed database
source flow/common.tcl
source flow/backend.tcl
source flow/diodes.tcl
set start [clock seconds]
proc progress {text} {
  puts [format "ECO: %s (%.1f min)" $text [expr {([clock seconds] - $::start) / 60.0}]]
}

# Take the routed database, or an earlier round's, and name this round's files
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/droute.odb"}]
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
progress "round $eco from $input_db"

# Extract the input database and time its shift mode apart
extract_apart $input_db $build_dir/${eco}_before
set shift_before [time_mode_apart shift $input_db $build_dir/${eco}_before]
progress "extracted and timed in shift mode"

# Open it with the extracted wires, read again after the constraints
open_design $input_db
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
set ::clock_tree_built 1
read_extracted $build_dir/${eco}_before
read_constraints $func_sdc
set_wires
read_extracted $build_dir/${eco}_before
time_like_signoff
set block [ord::get_db_block]

# Collect the functional mode's figures
proc func_figures {report} {
  lassign [electrical_violators $report] slew capacitance
  return [list \
    [list func_setup_slow_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]] \
    [list func_setup_slow_tns_ns [format %.1f [sta::total_negative_slack -max -corner slow]]] \
    [list func_hold_fast_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]] \
    [list func_hold_slow_wns_ns [format %.3f [sta::worst_slack -min -corner slow]]] \
    [list func_slew_violators $slew] \
    [list func_capacitance_violators $capacitance]]
}
set func_before [func_figures $build_dir/${eco}_before_drv]
foreach figure [concat $func_before $shift_before] {
  puts "ECO before: [join $figure { }]"
}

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
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, load and fanout
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
progress "design repaired"

# Mend the nets that still miss slew or load on their extracted wires
# repair_design judges each net by a Steiner estimate of its pins, so it passes over routes that
# detour round congestion or an SRAM. Each net with a pin over its limit at the slow corner by the
# extraction has its driver sized up within its family, or gets a buffer at its driver where no
# size clears every pin by the margin that repair_design keeps.

# List the slow corner's slew and load checks, one pin a row
proc slow_electrical_checks {args} {
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -max_capacitance -no_line_splits -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set checks {}
  foreach {- pin limit value status} [regexp -all -line -inline \
      {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $text] {
    lappend checks [list $pin $limit $value $status]
  }
  return $checks
}

# Check every pin of a net against its limits less a margin
proc clears_margin {net margin} {
  foreach check [slow_electrical_checks -net $net -max_count 1000] {
    lassign $check pin limit value
    if {$value > $limit * (1.0 - $margin)} {
      return 0
    }
  }
  return 1
}

# Collect the nets of the pins over their limits
set missed [dict create]
foreach check [slow_electrical_checks -violators] {
  set pin [lindex $check 0]
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  set net [get_nets -of_objects $object]
  dict set missed [get_full_name $net] $net
}

# Add the slow drivers of failing paths
# Some cells come in one size only (nor3_1, nand3_1, nand4_1, and4_1). In the table's read mux they
# drive 60 to 80 fF across its fence with up to 1.4 ns of slew, under the library's limit, and setup
# repair left them: on the routed database of cb3c32e one nor3_1 took 1.13 ns of the allocator's
# chase. Each driver on a failing path whose extracted slew passes 0.5 ns at the slow corner is
# sized up or buffered like the nets above.
set slow_slew 0.5
set slow_drivers 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0.0] {
  foreach pin [[$path path] pins] {
    if {[string match */CLK [get_full_name $pin]]} break
    if {![$pin is_driver] || [$pin is_top_level_port] || [get_property $pin slew_max] <= $slow_slew} continue
    set net [get_nets -of_objects $pin]
    if {![dict exists $missed [get_full_name $net]]} {
      dict set missed [get_full_name $net] $net
      incr slow_drivers
    }
  }
}
progress "$slow_drivers slow drivers on failing paths added to the mending"

# Size each driver up, or buffer it
set drive_margin 0.20
set strongest_buffer [lindex [stronger_cells [lindex [get_lib_cells */sg13g2_buf_1] 0]] end]
set electrical_sized 0
set electrical_buffered 0
set mends {}
dict for {name net} $missed {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set driver_cell [expr {[llength $drivers] ? "several cells" : "port"}]
  set mend ""
  if {[llength $drivers] == 1} {
    set inst [[lindex $drivers 0] instance]
    set cell [$inst liberty_cell]
    set driver_cell "[get_name $inst] [get_name $cell]"
    foreach stronger [stronger_cells $cell] {
      replace_cell $inst $stronger
      if {[clears_margin $net $drive_margin]} {
        set mend "sized to [get_name $stronger]"
        incr electrical_sized
        break
      }
    }
    if {$mend eq "" && [$inst liberty_cell] ne $cell} {
      replace_cell $inst $cell
    }
  }
  # Drop the extracted wire that insert_buffer leaves on the driver's side of the new buffer,
  # where it would charge the driver with the whole route. Both sides then time without wire, as
  # every net that the ECO changes does until it is extracted again.
  if {$mend eq ""} {
    set buffer [insert_buffer -net $net -buffer_cell $strongest_buffer -buffer_name drive_buffer]
    set input [get_pins -of_objects $buffer -filter "direction==input"]
    est::estimate_parasitic_net [get_nets -of_objects $input]
    set mend "buffered with [get_name $strongest_buffer]"
    incr electrical_buffered
  }
  lappend mends "$name $driver_cell $mend"
  puts "ECO: net $name, driver $driver_cell, $mend"
}
if {$electrical_buffered} {
  sta::delays_invalid
}
set file [open $build_dir/${eco}_electrical.rpt w]
puts $file [join $mends \n]
close $file
progress "[dict size $missed] nets over their slew or load limits, $electrical_sized sized,\
  $electrical_buffered buffered, [llength [slow_electrical_checks -violators]] pins still over"

# Repair setup by sizing, then with buffers where sizing fell short
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_last_gasp
progress [format "setup sized, %.3f ns" [sta::worst_slack -max -corner slow]]
if {[sta::worst_slack -max -corner slow] < 0.0} {
  repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap,buffer" -skip_last_gasp
  progress [format "setup buffered, %.3f ns" [sta::worst_slack -max -corner slow]]
}
set strengthened [strengthen_failing_buffers]
progress "$strengthened failing buffers taken to buf_8"

# Repair hold last, at both corners and with the shift paths free
# No later step may speed a path up, so the margin covers legalization and the new wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
progress [format "hold repaired, %.3f ns fast, %.3f ns slow" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# Give a diode to each SRAM input and SRAM-driven cell input that a new buffer took away from its
# diode (flow/diodes.tcl)
place_pin_diodes "ECO"

# Release the drivers that it held, keeping the diodes
# A driver that stands in for a diode may be a new buffer, which is not yet on a site, and a
# locked one fails the legalizer's site check (DPL-0033).
set kept {}
foreach inst $::pin_diode_locked {
  if {[[$inst getMaster] getName] eq $::pin_diode_master} {
    lappend kept $inst
  } else {
    $inst setPlacementStatus PLACED
  }
}
set ::pin_diode_locked $kept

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
unlock_pin_diodes

# Top the diodes up again where legalizing took a new driver away from its pins
if {[place_pin_diodes "ECO, legalized"]} {
  legalize
}
unlock_pin_diodes
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_pin_diodes "ECO" 0

# Count new, resized and removed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
progress "$added cells added, $resized resized, $removed removed"

# Drop the wires of every net whose pins changed, moved or changed hands
# This covers nets split by a new buffer and nets of swapped pins, whose cells keep their place
# and size.
set changed 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
progress "$changed nets changed, $unwired of them lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/${eco}_congestion.rpt

# Route the changed nets, and repair antennas that they bring
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set route_start [clock seconds]
detailed_route -output_drc $build_dir/${eco}_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/${eco}_antennas.rpt]
set rounds 0
while {$violations && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build_dir/${eco}_drc.rpt -verbose 1
  incr rounds
  set violations [check_antennas -report_file $build_dir/${eco}_antennas.rpt]
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set markers 0
if {[file exists $build_dir/${eco}_drc.rpt]} {
  set text [read [set file [open $build_dir/${eco}_drc.rpt]]]
  close $file
  set markers [regexp -all -line {^\s*violation type} $text]
}
progress "routed with $markers violations, $violations antenna violations"

# Fill again what was filled, and tie new cells to the grid
if {$fill_cells} {
  filler_placement $fill_masters
}
global_connect

# Write the database ahead of its extraction
if {$markers} {
  write_db $build_dir/${eco}_failed.odb
  error "$markers router violations left, see $build_dir/${eco}_drc.rpt and $build_dir/${eco}_failed.odb"
}
write_db $build_dir/$eco.odb

# Extract and time the patched wires
extract_apart $build_dir/$eco.odb $build_dir/${eco}_after
read_extracted $build_dir/${eco}_after
read_constraints $func_sdc
read_extracted $build_dir/${eco}_after
set func_after [func_figures $build_dir/${eco}_after_drv]
set shift_after [time_mode_apart shift $build_dir/$eco.odb $build_dir/${eco}_after]
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/${eco}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/${eco}_hold.rpt

# Print the figures before and after
report_stage $eco
set lines {}
foreach before [concat $func_before $shift_before] after [concat $func_after $shift_after] {
  lappend lines [format "%-32s %10s %10s" [lindex $before 0] [lindex $before 1] [lindex $after 1]]
}
lappend lines "slow_drivers_mended $slow_drivers" "electrical_nets_sized $electrical_sized" \
  "electrical_nets_buffered $electrical_buffered" "cells_added $added" "cells_resized $resized" \
  "cells_removed $removed" "nets_rerouted $changed" "router_violations $markers" \
  "antenna_violations $violations" "antenna_rounds $rounds" \
  [format "route_minutes %.1f" $route_minutes] \
  [format "run_minutes %.1f" [expr {([clock seconds] - $start) / 60.0}]]
report_figures $eco $lines
