# Layout, netlist and abstract views
source flow/common.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# Copy the stream-out and the netlist without fill
file copy -force $build_dir/final.gds $view_dir/$design.gds
file copy -force $build_dir/final.v $view_dir/$design.v

# Write the abstract
# Every layer that holds shapes (Metal1 to Metal5 for signals, TopMetal1 for the supply pins) is
# blocked over the area they span, so the top crosses the block on TopMetal2.
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "Views: wrote $view_dir/$design.lef, $view_dir/$design.gds and $view_dir/$design.v"
