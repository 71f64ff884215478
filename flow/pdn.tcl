# Power grid
source flow/common.tcl
open_design $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Lay each Metal5 strap midway between two rails, one pair every eight rows
# pdngen cannot join Metal1 to Metal5, which run the same way. A Metal5 strap over a rail, or within
# about 0.5 um of a rail's via stack, leaves that rail without vias (PDN-0178, PDN-0179). At 1.4 um wide
# a strap clears the stacks on both sides, so every rail keeps its full stack to TopMetal1.
# The offset places a strap's centre line, not its edge, so it is half a row. Each stack lands on a
# Metal5 pad 0.62 um tall at a TopMetal1 strap, and a strap 0.7 um off the middle comes within 0.18 um
# of it, under the 0.21 um Metal5 space (M5.b).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strap_width 1.4
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {8 * $row_height}] \
  -offset [expr {$row_height / 2.0}] -spacing [expr {$row_height - $strap_width}]

# Centre the TopMetal1 pairs on the core, so that no edge strip is fed from one side only
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_pitch 75.6
set pair_width 12.0
set strap_offset [expr {($core_width - $pair_width - floor(($core_width - $pair_width) / $strap_pitch) * $strap_pitch) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $strap_offset -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with horizontal Metal5 straps
# VDD! covers only the lower third of each pin column and VDDARRAY! the rest, so the pitch keeps
# at least one strap of each net over both parts.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin of every SRAM lands on a strap
# A pin counts as joined when a Metal4-to-Metal5 via of its own net lies on one of its shapes.
proc via_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $boxes
}
set faults 0
set vias [dict create]
foreach name {VDD VSS} {
  dict set vias $name [via_boxes [$block findNet $name]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      incr faults
      continue
    }
    set joined 0
    set shapes 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      incr shapes
      foreach via [dict get $vias [$net getName]] {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          incr joined
          break
        }
      }
    }
    if {$joined < $shapes} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName] joins the grid on $joined of $shapes shapes"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults SRAM supply pins are not fully joined to the grid"
}

# Check the standard-cell grid from its TopMetal1 pins down
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage pdn
write_db $build_dir/pdn.odb
