# Synthesis
yosys -import
source flow/common.tcl
file mkdir $build_dir
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# Read cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read and elaborate the RTL
# The RTL's own lane count applies unless LANES is given.
set top_parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend top_parameters -G LANES=$::env(LANES)
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$top_parameters {*}$rtl_files
hierarchy -check -top $design

# Keep the block-state table and the lanes as modules, so that placement can fence them
foreach module [tee -q -s result.string select -list-mod =*] {
  if {[regexp {^\\?(dvdec_block_table|dvdec_lane)(\$|$)} $module]} {
    puts "Keeping module $module"
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Keep the segment writer's own state encoding
# Recoded one-hot, its state flops have no partner in the RTL, and the comparison of the final
# netlist with the RTL then fails.
select -assert-min 1 {dvdec_seg_writer*/w:state}
setattr -set fsm_encoding {"none"} {dvdec_seg_writer*/w:state}

# Generic synthesis
synth -top $design -flatten -noabc
opt -purge

# Map flops and logic for delay at the slow corner
set dont_use {}
foreach cell [platform_dont_use] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Name each flop after the register it holds, so that reports show its unit
yosys rename -wire -suffix _reg t:sg13g2_df*
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $port_buffer"
puts $file "set_load 0.006"
close $file
# Map with ABC's delay-driven mapper (&nf), and without its buffering
# Against a dch/map script, &nf gave 22% fewer cells and cleared every inverse-DCT path at zero wire
# load. Buffers are left to repair after placement, which sees the wires.
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D 7000 -script flow/abc_delay.script

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

# Report cells with and without buffers
set statistics [tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib -top $design]
proc count {pattern} {
  regexp {\d+} [tee -q -s result.string select -count */t:$pattern] number
  return $number
}
set cells [count sg13g2_*]
set buffers [count sg13g2_buf_*]
set flops [count sg13g2_df*]
set gates [count sg13g2_slgcp_*]
set stat_text [read [set file [open $build_dir/synth_stat.txt]]]
close $file
regexp {Chip area for top module '[^']*': ([0-9.]+)} $stat_text -> area
set report [open $build_dir/synth.rpt w]
foreach {key value} [list cells $cells buffers $buffers cells_without_buffers [expr {$cells - $buffers}] \
    flops $flops clock_gates $gates cell_area_um2 [format %.0f $area]] {
  puts "$key $value"
  puts $report "$key $value"
}
close $report

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
