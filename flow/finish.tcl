# Fill and final views
source flow/common.tcl
source flow/backend.tcl
source flow/diodes.tcl
open_design $build_dir/eco.odb

# Fill the rows with plain fill cells
# Decap cells are left out, because beside some cells they break the kit's Metal1 spacing rule.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
check_placement -verbose

# Tie every supply pin, fill included, to the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final views
report_stage final
# Count the SRAM inputs and SRAM-driven cell inputs without a diode beside them
report_figures final [list "pins_without_diode [check_pin_diodes final 0]"]
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_masters $build_dir/final.v
