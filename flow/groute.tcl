# Global routing
source flow/common.tcl
source flow/backend.tcl
source flow/diodes.tcl
open_design $build_dir/cts.odb
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
set ::clock_tree_built 1
read_constraints $func_sdc
set_wires

# Reserve part of each layer for detailed routing
# Metal2 carries most of the pin access, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Place a diode beside each SRAM input and each cell input that an SRAM output drives
# (flow/diodes.tcl)
give_pin_diodes "Pin diodes"

# Route, and stop on any overflow
# global_route fails when congestion remains, after writing the report that locates it.
pin_access
set congestion_report $build_dir/groute_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/groute_failed.odb
  puts "Global routing: $message"
  puts "Global routing: overflow remains, see $congestion_report and $build_dir/groute_failed.odb"
  exit 1
}

# Repair antennas with diodes, then legalize them
set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 20
join_fences "Antenna repair"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_antennas.rpt
check_placement -verbose
global_connect
set violations [check_antennas -report_file $build_dir/groute_antennas.rpt]

# Repair setup on the routed estimate
# Nothing repaired setup after the tree, and at aabe9bc the routed estimate read 0.42 ns worse than
# the tree's placement estimate. Sizing comes first, and buffers only where sizing is not enough.
# Neither the rebuffer chains nor the failing buffers are touched here: resizing 643
# buffers after this repair took the worst slack from -1.14 to -2.26 ns in the third pass.
estimate_parasitics -global_routing
puts [format "Global routing: before setup repair wns %.3f ns, tns %.1f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -max_utilization 70
join_fences "Setup repair"
legalize
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_setup.rpt
estimate_parasitics -global_routing
puts [format "Global routing: after setup repair wns %.3f ns, tns %.1f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

# Repair slew and load, shift paths included
# Detailed routing lengthened some nets beyond the estimate, and 29 pins of the first pass missed
# the slew limit on the extracted wires, so this repair leaves a wider margin than placement's.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
join_fences "Slew repair"
legalize
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_slew.rpt

# Resize on the paths that slew repair slowed
# Its repeaters are sized for slew alone: on the tree database of 96445c3 a buf_1 of 1.0 ns stood in
# lane 1's decoder loop, and the stage ended 0.67 ns worse than its setup repair had left it.
read_constraints $func_sdc
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
join_fences "Setup resizing"
legalize
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_resize.rpt
estimate_parasitics -global_routing
puts [format "Global routing: after resizing wns %.3f ns, tns %.1f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

# Repair hold last
# A repeater from repair_design speeds its net up: at aabe9bc one on an SRAM data input left hold
# 0.2 ns short at the slow corner, because it came after the hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
place_pin_diodes "Hold repair"
join_fences "Hold repair"
legalize
unlock_pin_diodes
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_hold.rpt
check_placement -verbose
global_connect
set pins_without_diode [check_pin_diodes groute 0]

# Report timing on the routed estimate
read_constraints $func_sdc
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/groute_hold.rpt
report_stage groute
report_figures groute [concat [list "antenna_violations $violations" "pins_without_diode $pins_without_diode"] \
  [slack_figures]]
write_db $build_dir/groute.odb
