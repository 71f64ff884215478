# Floorplan
source flow/common.tcl
set_thread_count 4

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corner_libs
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the mapper's buffers, so that repair sizes the nets from placement
remove_buffers

# Swap flops for scan flops before the grid exists, since scan_replace fails on a block with a grid
if {[file exists flow/hooks/scan_replace.tcl]} {
  run_hook scan_replace
} else {
  scan_replace
}

# Hold each scan flop on its own output until the chains are stitched after global placement
# Left open, the scan pins would be unconstrained endpoints. scan_en = 0 keeps the loop out of functional timing.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set select [$inst findITerm SCE]
  if {$select eq "NULL" || [$select getNet] ne "NULL"} continue
  $select connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# Read the functional constraints
read_constraints $func_sdc
check_constrained

# Add up the scan netlist's cells by their Liberty areas, and the macros by their outlines
proc liberty_area {master} {
  global liberty_areas
  set name [$master getName]
  if {![info exists liberty_areas($name)]} {
    set liberty_areas($name) [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  return $liberty_areas($name)
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + [liberty_area $master]}]
  }
}

# Size the core for the target utilization on a 1.6:1 die
# With margins mx and my, the core height h solves a * (h + 2 my) * h - 2 mx * h = area.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $die_aspect
set b [expr {2.0 * $die_aspect * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_target)) / (2.0 * $a)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($die_aspect * $die_height / (2 * $site_width)) * 2 * $site_width}]
puts [format "Floorplan: cells %.0f um2 (scan netlist) + macros %.0f um2 = %.0f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "Floorplan: at %.0f%% the netlist asks for a die of %.2f x %.2f um" [expr {100 * $target_utilization}] $die_width $die_height]

# Keep the outline of RTL freeze
# Later netlists are held to the frozen die, and may start between 50% and 55% utilization in it.
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: core %.2f x %.2f um (%.0f um2, %.1f%%), die %.2f x %.2f um, aspect %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $starting_utilization}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
if {$starting_utilization < 0.50 || $starting_utilization > 0.55} {
  error [format "starting utilization %.1f%% is outside 50%% to 55%% in the frozen die" [expr {100 * $starting_utilization}]]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Lay routing tracks on the 0.48 x 0.42 grid that the cells' pins sit on
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28

# Core edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set middle_y [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / $row_height) * $row_height}]

# Find the six SRAMs by master and by the buffer they implement
proc find_macro {macros master pattern} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master instances matching '$pattern', found [llength $found]"
  }
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $found]
}
lassign [find_macro $macros RM_IHPSG13_1P_256x64_c2_bm_bist {event}] event_a event_b
lassign [find_macro $macros RM_IHPSG13_1P_256x64_c2_bm_bist {tile}] tile_a tile_b
lassign [find_macro $macros RM_IHPSG13_1P_256x32_c2_bm_bist {seg}] segment_a segment_b

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_sram {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  puts [format "Placing %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Place a pair of SRAMs on either side of the core's centre line, a gap apart, within the core
proc place_pair {west east y gap} {
  global core_left core_right centre_x
  lassign [macro_size $west] width height
  set west_x [expr {max($core_left, $centre_x - $gap / 2.0 - $width)}]
  set east_x [expr {min($core_right - $width, $centre_x + $gap / 2.0)}]
  place_sram $west $west_x $y R0
  place_sram $east $east_x $y R0
  puts [format "Floorplan: gap between %s and %s %.2f um" [$west getName] [$east getName] [expr {$east_x - $west_x - $width}]]
}

# Place the event stores in the north row, flush with the north edge, pins facing south
lassign [macro_size $event_a] width height
place_pair $event_a $event_b [expr {$core_top - $height}] $event_gap

# Place the tile buffers above the port strip, pins facing south into it
set tile_y [expr {$core_bottom + ceil($port_strip / $row_height) * $row_height}]
place_pair $tile_a $tile_b $tile_y $tile_gap

# Stack the segment buffers back to back on the west edge a small gap apart, the upper one mirrored to face north
lassign [macro_size $segment_a] width height
place_sram $segment_a $core_left [expr {$middle_y + $segment_gap}] MX
place_sram $segment_b $core_left [expr {$middle_y - $height}] R0

# Check that every macro is placed legally
proc check_macros {macros} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getOrient] ni {R0 MX}} {
      puts "Illegal macro: [$inst getName] is [$inst getPlacementStatus] in [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Illegal macro: [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Illegal macro: [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults illegal macro placements"
  }
}
check_macros $macros
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Remove rows under the macros and their halos
# The kit has no tap or end-cap cells (its tap script only cuts rows), so cutting rows is all it needs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order the south pins as the frame-store arbiter's port, most significant bit first in each group
proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set south_pins [concat \
  [bus fs_addr 23 12] [bus fs_data 63 56] [bus fs_data 55 48] [bus in_data 31 24] \
  [bus fs_data 47 40] [bus in_data 23 16] [bus fs_data 39 32] \
  [bus in_stream 3 0] in_last in_valid in_ready fs_valid fs_ready \
  [bus fs_data 31 24] [bus in_data 15 8] [bus fs_data 23 16] [bus in_data 7 0] \
  [bus fs_data 15 8] [bus fs_data 7 0] [bus fs_addr 11 0]]

# Place a row of pins along one edge at a fixed pitch, the anchor pin nearest a given point on the track grid
proc place_pin_row {pins layer edge anchor position pitch grid} {
  global die_width die_height
  set first [expr {round(($position - $anchor * $pitch) / $grid) * $grid}]
  set index 0
  foreach pin $pins {
    set offset [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $offset 0]; set size {0.28 0.8} }
      east  { set location [list $die_width $offset]; set size {0.8 0.28} }
      west  { set location [list 0 $offset]; set size {0.8 0.28} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Place the south pins with the centre of the handshake group on the edge's centre
# The arbiter's order puts 60 pins on each side of the nine handshakes, so the group's fifth pin
# (in_last) is the one that meets its partner at the middle of the abutting port.
set handshakes [concat [bus in_stream 3 0] in_last in_valid in_ready fs_valid fs_ready]
set handshake_first [lsearch -exact $south_pins [lindex $handshakes 0]]
if {[lrange $south_pins $handshake_first [expr {$handshake_first + 8}]] ne $handshakes} {
  error "the south pin order does not hold the nine handshakes together"
}
set handshake_west $handshake_first
set handshake_east [expr {[llength $south_pins] - $handshake_first - 9}]
if {$handshake_west != 60 || $handshake_east != 60} {
  error "the south pin order has $handshake_west pins west and $handshake_east east of the handshakes, not 60 and 60"
}
set centre_pin [expr {$handshake_first + 4}]
puts [format "Floorplan: south pin %d of %d (%s) on the edge centre at %.2f um" \
  [expr {$centre_pin + 1}] [llength $south_pins] [lindex $south_pins $centre_pin] $centre_x]
place_pin_row $south_pins Metal4 south $centre_pin $centre_x $south_pin_pitch 0.48

# Place the AXI4-Lite pins and the interrupt centred on the east edge, top to bottom in port order
set east_pins [concat \
  [bus s_axi_awaddr 11 0] [bus s_axi_awprot 2 0] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 11 0] [bus s_axi_arprot 2 0] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready irq]
set east_centre [expr {$die_height / 2.0}]
place_pin_row [lreverse $east_pins] Metal3 east [expr {([llength $east_pins] - 1) / 2.0}] $east_centre $side_pin_pitch 0.42

# Place clocks, resets and scan pins on the west edge between the north row and the segment-buffer stack
set west_pins [concat {clk axi_clk rst_n axi_rst_n scan_en test_mode} [bus scan_in 7 0] [bus scan_out 7 0]]
lassign [macro_size $segment_a] width height
set window_bottom [expr {$middle_y + $segment_gap + $height + $macro_halo}]
lassign [macro_size $event_a] width height
set window_top [expr {$core_top - $height - $macro_halo}]
set west_centre [expr {($window_bottom + $window_top) / 2.0}]
place_pin_row [lreverse $west_pins] Metal3 west [expr {([llength $west_pins] - 1) / 2.0}] $west_centre $side_pin_pitch 0.42

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Fence the block-state table at the centre
# The netlist keeps the table as a module of its own, so its instance path names its cells.
set netlist [read [set file [open $build_dir/synth.v]]]
close $file
set table_paths [regexp -all -inline -line {^\s*\\?dvdec_block_table\S*\s+\\?(\S+)\s*\(} $netlist]
set table_insts {}
foreach {line path} $table_paths {
  puts "Floorplan: block-state table instance $path"
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] == 0} {
      lappend table_insts $inst
    }
  }
}
if {![llength $table_insts]} {
  error "no instance of dvdec_block_table in the netlist"
}
set table_area 0.0
foreach inst $table_insts {
  set table_area [expr {$table_area + [liberty_area [$inst getMaster]]}]
}
set fence_area [expr {$table_area / $fence_density}]
set fence_width [expr {round(sqrt($fence_area * $fence_aspect) / 0.48) * 0.48}]
set fence_height [expr {ceil($fence_area / $fence_width / $row_height) * $row_height}]
set fence_x [expr {round(($centre_x - $fence_width / 2.0) / 0.48) * 0.48}]
set fence_y [expr {$middle_y - round($fence_height / 2.0 / $row_height) * $row_height}]
puts [format "Floorplan: table fence %.2f x %.2f um at (%.2f, %.2f), %d cells, %.0f um2 at %.0f%%" \
  $fence_width $fence_height $fence_x $fence_y [llength $table_insts] $table_area [expr {100 * $fence_density}]]
set region [odb::dbRegion_create $block block_table]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($fence_y + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region block_table]
foreach inst $table_insts {
  $group addInst $inst
}

# Save
report_stage floorplan
write_db $build_dir/floorplan.odb

# Check that the shift-mode constraints match the netlist as well
read_constraints $shift_sdc
check_constrained
