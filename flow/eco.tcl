# Electrical and setup ECO on the routed database
source flow/common.tcl
source flow/backend.tcl
open_design $build_dir/droute.odb
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
set ::clock_tree_built 1
read_constraints $func_sdc
set_wires
set block [ord::get_db_block]

# Time with the routed wires
# Sign-off's extraction found long routed nets that the global-route estimate had missed, driven by
# buf_2 and one-fold gates at up to 3 ns of slew.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
proc report_eco {label} {
  puts [format "ECO: %s: setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
report_eco "routed"

# Note each instance's place and master, to find the nets that the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and load, then setup by sizing alone
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_last_gasp
legalize

# Drop the wires of every net on a new, moved or resized instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Route the touched nets, and repair antennas that they bring
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $build_dir/eco_antennas.rpt]
set rounds 0
while {$violations && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  incr rounds
  set violations [check_antennas -report_file $build_dir/eco_antennas.rpt]
}
set markers 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set text [read [set file [open $build_dir/eco_drc.rpt]]]
  close $file
  set markers [regexp -all -line {^\s*violation type} $text]
}

# Time the patched wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef $build_dir/eco_after.spef
report_eco "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_drv.rpt
report_stage eco
report_figures eco [list "nets_rerouted [dict size $touched]" "router_violations $markers" \
  "antenna_violations $violations" "antenna_rounds $rounds"]
write_db $build_dir/eco.odb
