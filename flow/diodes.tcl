# Antenna diodes at the SRAMs' pins
#
# An SRAM's gates and its own wiring lie inside the macro, where check_antennas does not count
# them: an input pin's own metal takes up to about a third of the kit's ratio (its LEF's
# ANTENNAMAXAREACAR), and a driver or diode protects the gate only from the metal layer that joins
# it to the gate (SG13G2 Layout Rules, Antenna Rules, Ant.b). So a diode sits beside each SRAM
# input, just outside the macro's halo, and beside each cell input that an SRAM output drives,
# whatever route the net takes; repair_antennas still mends the other nets.

set pin_diode_master sg13g2_antennanp
# A diode counts as beside an SRAM input within this reach of the halo's edge, and beside a cell
# input within this reach of the pin: the diodes of an SRAM's address and control pins, which lie
# close together, fill the first rows beyond the halo
set pin_diode_reach 20.0

# The pins that need a diode beside them: a list of {iterm net px py reach x y}, in DBU, where px
# and py locate the pin, reach is the distance from it within which a diode counts, and x and y
# are the place for a new diode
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
        # Outward from the macro's edge nearest the pin, past the halo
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
        # Beside each cell input that the output drives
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

# The distance in DBU from a pin to the nearest diode on its net, or -1 when the net has none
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

# Add diodes, and return how many were added: with "each", one for every target; otherwise one
# for each target with no diode on its net within its reach, such as one that a new buffer took
# from its diode. The diodes are placed where pin_diode_targets puts them, and the caller
# legalizes them.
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

# Count the targets with no diode on their net within reach, print them, the farthest nearest
# diode and the number of diodes on the targets' nets, and fail when there are any and the caller
# asks it to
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

# Give every target a diode of its own, legalize, and add one where legalizing took a target's
# diode beyond its reach, in at most three rounds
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
