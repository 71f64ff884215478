# Antenna diodes at the SRAM pins

set pin_diode_master sg13g2_antennanp
# Reach beyond the halo, or from a cell input
# The diodes of an SRAM's address and control pins, which lie close together, fill several rows.
set pin_diode_reach 20.0

# List the pins that need a diode, as {iterm net px py reach x y} in DBU
# check_antennas counts neither an SRAM's own metal (up to a third of the ratio on an input) nor
# its gates, and a driver protects a gate only from the layer that joins it. So each SRAM input
# gets a diode just beyond the halo, and each cell input that an SRAM output drives one beside it.
proc pin_diode_targets {} {
  global macro_halo pin_diode_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [[ord::get_db] findMaster $::pin_diode_master]
  set diode_width [$master getWidth]
  set gap [expr {round($macro_halo * $dbu)}]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        # Go out from the macro's edge nearest the pin, past the halo
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north] \
          [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east]]
        set edge [lindex [lsort -integer -index 0 $edges] 0 1]
        switch $edge {
          south { set x [expr {$px - $diode_width / 2}]; set y [expr {[$box yMin] - $gap - $row_height}] }
          north { set x [expr {$px - $diode_width / 2}]; set y [expr {[$box yMax] + $gap}] }
          west { set x [expr {[$box xMin] - $gap - $diode_width}]; set y [expr {$py - $row_height / 2}] }
          east { set x [expr {[$box xMax] + $gap}]; set y [expr {$py - $row_height / 2}] }
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        lappend targets [list $iterm $net $px $py [expr {$gap + round($pin_diode_reach * $dbu)}] $x $y]
      } elseif {$type eq "OUTPUT"} {
        # Take each cell input that the output drives
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[[$sink_inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} continue
          if {[[$sink_inst getMaster] getName] eq $::pin_diode_master} continue
          set pin [$sink getBBox]
          set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set cell [$sink_inst getBBox]
          lappend targets [list $sink $net $px $py [expr {round($pin_diode_reach * $dbu)}] \
            [$cell xMax] [$cell yMin]]
        }
      }
    }
  }
  return $targets
}

# Find the nearest diode on a net, in DBU, or -1
proc pin_diode_distance {net px py} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::pin_diode_master} continue
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Add a diode for every target ("each"), or for each without one in reach, unlegalized
proc place_pin_diodes {stage {mode missing}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_diode_master]
  set added 0
  set present 0
  set index 0
  foreach target [pin_diode_targets] {
    lassign $target iterm net px py reach x y
    if {$mode ne "each"} {
      set distance [pin_diode_distance $net $px $py]
      if {$distance >= 0 && $distance <= $reach} {
        incr present
        continue
      }
    }
    while {[$block findInst "pin_diode_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "pin_diode_$index"]
    $diode setOrient R0
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts "$stage: $added pin diodes added, $present pins had a diode on their net beside them"
  return $added
}

# Count the targets without a diode in reach
proc check_pin_diodes {stage {fatal 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missing 0
  set count 0
  set farthest 0.0
  set nets {}
  foreach target [pin_diode_targets] {
    lassign $target iterm net px py reach
    incr count
    dict set nets [$net getName] $net
    set distance [pin_diode_distance $net $px $py]
    if {$distance < 0 || $distance > $reach} {
      puts "$stage: no diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (net [$net getName])"
      incr missing
    } else {
      set farthest [expr {max($farthest, $distance / double($dbu))}]
    }
  }
  set diodes 0
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::pin_diode_master} {
        incr diodes
      }
    }
  }
  puts [format "%s: %d SRAM inputs and SRAM-driven cell inputs on %d nets with %d diodes; %d without a diode beside them; farthest nearest diode %.1f um" \
    $stage $count [dict size $nets] $diodes $missing $farthest]
  if {$missing && $fatal} {
    error "$missing pins lack a diode beside them"
  }
  return $missing
}

# Give every target a diode and legalize
# Legalizing pushes some diodes of an SRAM's crowded address pins beyond reach, so a second and
# third round add one where that happened.
proc give_pin_diodes {stage} {
  set mode each
  for {set round 0} {$round < 3} {incr round} {
    if {![place_pin_diodes $stage $mode]} break
    join_fences $stage
    legalize
    set mode missing
  }
  global_connect
  check_pin_diodes $stage
}
