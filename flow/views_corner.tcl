# Timing and parasitic views at one corner
# Run as: VIEW_CORNER=slow openroad -exit flow/views_corner.tcl
source flow/common.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni $corner_names} {
  error "VIEW_CORNER must be one of $corner_names, not '$corner'"
}
set view_dir $build_dir/views
file mkdir $view_dir

# Open the finished block with this corner's libraries alone
# With both corners loaded, the fast model takes the slow corner's clock-to-output and hides hold
# misses at the top, so each corner gets a session of its own.
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
read_db $build_dir/final.odb
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}

# Time with the flow's extraction of this corner and hand it off as it is
set extraction $build_dir/final_$corner.spef
if {![file exists $extraction]} {
  error "no $extraction, which the extract stage writes"
}
read_spef -corner $corner $extraction
set spef $view_dir/${design}_$corner.spef
file copy -force $extraction $spef

# Copy the functional mode without its driving cells
# write_timing_model would count the driving cell into every arc, so the model's copy leaves it out.
set source [open $func_sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
if {[string match *set_driving_cell* $text]} {
  error "$func_sdc: a set_driving_cell is left in the model's constraints"
}
set model_sdc $build_dir/views_model_$corner.sdc
set output [open $model_sdc w]
puts -nonewline $output $text
close $output

# Read the model's constraints against the built tree
set ::clock_tree_built 1
read_constraints $model_sdc

# Write the model
set model $view_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# Give the model the die's area
# write_timing_model sums the instances' areas and leaves the attribute without its semicolon.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set source [open $model]
set text [read $source]
close $source
if {[regsub -line {^([ \t]*)area : [0-9.]+[ \t]*;?[ \t]*$} $text "\\1area : $die_area ;" text] != 1} {
  error "$model: no single area attribute to replace"
}

# Declare the supplies as power and ground pins
# write_timing_model lists them as signal inputs without arcs.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$model: no nominal voltage"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "$model: no supply pin $supply to declare"
  }
}
set output [open $model w]
puts -nonewline $output $text
close $output
puts "Views: wrote $model (area $die_area um2) and $view_dir/${design}_$corner.spef"
