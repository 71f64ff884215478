# Detailed placement
source flow/common.tcl
source flow/backend.tcl
open_design $build_dir/repair.odb
read_constraints $func_sdc
set_wires

# Legalize, repair setup on the legal positions, and legalize again
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -max_utilization 70
remove_rebuffer_chains "Detailed placement"
estimate_parasitics -placement
puts "Detailed placement: [strengthen_failing_buffers] buffers on failing paths resized"
join_fences "Setup repair"
legalize
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/detail_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/detail_place_drv.rpt
report_stage detail_place -placement
write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
