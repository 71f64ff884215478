# Constraints view of one mode
# Run as: VIEW_MODE=func openroad -exit flow/views_mode.tcl, after both corners' views
source flow/common.tcl
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set mode_sdcs [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdcs $mode]} {
  error "VIEW_MODE must be one of [dict keys $mode_sdcs], not '$mode'"
}
set mode_sdc [dict get $mode_sdcs $mode]
set view_dir $build_dir/views

# Open the finished block with both corners and their extracted wires
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
read_db $build_dir/final.odb
read_corner_libs
foreach corner $corner_names {
  read_spef -corner $corner $view_dir/${design}_$corner.spef
}

# Resolve the mode against the built tree and write it out
# The written file names the reference registers and clock settings outright, so the integrator
# reads it without this project's clock-arrival procedures. Each mode takes a session of its own,
# because port delays with a reference pin can't be replaced in OpenSTA.
set ::clock_tree_built 1
read_constraints $mode_sdc
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "Views: wrote $view_dir/${design}_$mode.sdc"
