# Global placement
source flow/common.tcl
open_design $build_dir/pdn.odb
read_constraints $func_sdc
set_wires

# Spread cells to a density that leaves room for repair buffers and the clock tree
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]

# Weigh the nets of timing-critical paths
# The pins are placed, so the ports' nets take part. With -skip_io the placer had run without its
# timing-driven mode, and the lanes' decoder loop, whose slack at detailed placement is set by how
# far apart its cells land, read -0.187 ns there on 899a923 against +0.052 ns on the RTL of
# release 1.2. With the mode on, detailed placement read +0.019 ns at the default weight of 1.9 on
# the most critical nets and +0.071 ns at 4 (runs/twelfth_pass.rst).
global_placement -density $density -timing_driven -timing_driven_net_weight_max 4

# Move the registers of the interface ports to their pins
# Global placement pulls a port register towards the logic on its other side: at aabe9bc the
# fs_data registers sat up to 1,136 um from their pins and drove 354 fF (limit 300), and the input
# skid's registers sat beside the segment buffers, 1.8 mm from theirs. Each register on an output
# port's net, and each register that an input port reaches through at most two gates, is moved
# with those gates to the core's edge at its pin. Legalization later finds them sites.
proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc output_loads {inst} {
  set loads {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Gates that a load passes through to registers, with those registers, or nothing for a gate
# that reaches no register
proc register_cone {load depth} {
  set inst [$load getInst]
  if {[is_register $inst]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? [list $inst] : {}}]
  }
  if {$depth == 0} {
    return {}
  }
  set cone [list $inst]
  foreach next [output_loads $inst] {
    lappend cone {*}[register_cone $next [expr {$depth - 1}]]
  }
  return [expr {[llength $cone] > 1 ? $cone : {}}]
}

proc move_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {5 * $dbu}]
  set moved [dict create]
  set farthest 0.0
  set farthest_name ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in_|fs_|s_axi_|irq)} $name]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "Q"} {
          lappend cells $inst
        }
      } else {
        lappend cells {*}[register_cone $iterm 2]
      }
    }
    foreach inst [lsort -unique $cells] {
      if {[dict exists $moved [$inst getName]]} continue
      lassign [$inst getLocation] cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
      }
      $inst setLocation $x $y
      dict set moved [$inst getName] 1
    }
  }
  puts [format "Port registers: %d cells moved to their pins, the farthest %s from %.0f um" \
    [dict size $moved] $farthest_name $farthest]
}

move_port_registers

# Stitch the scan chains by location once cells have their places
run_hook scan_stitch

# Check the stitched netlist, whose chains and lockup latches are new, against the constraints
check_constrained

# Check that every supply pin is on a supply net of its own kind
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on a supply net"
}

report_stage place -placement
write_db $build_dir/place.odb
