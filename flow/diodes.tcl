# Antenna diodes at the SRAM pins

set pin_diode_master sg13g2_antennanp
# Reach beyond the halo, or from a cell input
# The diodes of an SRAM's address and control pins, which lie close together, fill several rows.
set pin_diode_reach 40.0
set pin_diode_locked {}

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

# Find the nearest diode or cell driver on a net, or only driver, as {distance inst} in DBU
# A driver's diffusion protects the gate as a diode does, so a tie cell beside a pin needs none.
proc nearest_protection {net px py {kinds all}} {
  set best {-1 NULL}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set driver [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {!$driver && ($kinds eq "drivers" || [$master getName] ne $::pin_diode_master)} continue
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {[lindex $best 0] < 0 || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return $best
}

proc pin_diode_distance {net px py {kinds all}} {
  return [lindex [nearest_protection $net $px $py $kinds] 0]
}

# Find the free site nearest a pin, within reach of it, as {x y orient}, or an empty list
proc free_diode_site {rows occupied_name x y reach width} {
  upvar $occupied_name occupied
  set best {}
  set best_distance 0
  foreach row $rows {
    lassign $row row_y row_x count spacing orient
    if {abs($row_y - $y) > $reach} continue
    set need [expr {int(ceil(double($width) / $spacing))}]
    set centre [expr {int(round(double($x - $width / 2 - $row_x) / $spacing))}]
    set span [expr {int($reach / $spacing)}]
    for {set offset 0} {$offset <= $span} {incr offset} {
      set found -1
      foreach site [list [expr {$centre + $offset}] [expr {$centre - $offset}]] {
        if {$site < 0 || $site + $need > $count} continue
        set free 1
        for {set i 0} {$i < $need} {incr i} {
          if {[dict exists $occupied $row_y [expr {($row_x / $spacing) + $site + $i}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $site
          break
        }
      }
      if {$found >= 0} {
        # Measure to the nearest point of the diode, as check_pin_diodes does
        set site_x [expr {$row_x + $found * $spacing}]
        set dx [expr {max($site_x - $x, $x - ($site_x + $width), 0)}]
        set dy [expr {max($row_y - $y, $y - ($row_y + $::pin_diode_row_height), 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $reach && ($best eq {} || $distance < $best_distance)} {
          set best [list $site_x $row_y $orient]
          set best_distance $distance
        }
        break
      }
    }
  }
  return $best
}

# Find a site within reach of a pin where the legalizer has the fewest cells to push aside
# In each row the site within reach that lies nearest a free stretch of the row is taken, and the
# row whose stretch is nearest wins, as {x y orient}, or an empty list.
proc pushed_diode_site {rows occupied_name held_name x y reach width} {
  upvar $occupied_name occupied $held_name held
  set best {}
  set best_cost 0
  foreach row $rows {
    lassign $row row_y row_x count spacing orient
    set dy [expr {max($row_y - $y, $y - ($row_y + $::pin_diode_row_height), 0)}]
    if {$dy > $reach} continue
    set need [expr {int(ceil(double($width) / $spacing))}]
    set half [expr {sqrt($reach * $reach - $dy * $dy)}]
    set first [expr {max(0, int(ceil(double($x - $half - $row_x) / $spacing)))}]
    set last [expr {min($count - $need, int(floor(double($x + $half - $width - $row_x) / $spacing)))}]
    if {$first > $last} continue
    set base [expr {$row_x / $spacing}]
    set centre [expr {($first + $last) / 2}]
    # Nearest free stretch on either side of the reach window
    for {set offset 0} {$offset < $count} {incr offset} {
      set found -1
      foreach site [list [expr {$last + 1 + $offset}] [expr {$first - $need - $offset}]] {
        if {$site < 0 || $site + $need > $count} continue
        set free 1
        for {set i 0} {$i < $need} {incr i} {
          if {[dict exists $occupied $row_y [expr {$base + $site + $i}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $site
          break
        }
      }
      if {$found >= 0} break
    }
    if {$found < 0} continue
    # The reachable site on the side of the stretch that no held cell covers
    set step [expr {$found > $last ? -1 : 1}]
    set site [expr {$found > $last ? $last : $first}]
    set chosen -1
    while {$site >= $first && $site <= $last} {
      set clear 1
      for {set i 0} {$i < $need} {incr i} {
        if {[dict exists $held $row_y [expr {$base + $site + $i}]]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $site
        break
      }
      incr site $step
    }
    if {$chosen < 0} continue
    set cost [expr {abs($found - $chosen)}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list [expr {$row_x + $chosen * $spacing}] $row_y $orient]
      set best_cost $cost
    }
  }
  return $best
}

# Mark the sites of a placed cell as taken
proc occupy_sites {occupied_name inst spacing} {
  upvar $occupied_name occupied
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $spacing} {
    dict set occupied [$box yMin] [expr {$x / $spacing}] 1
  }
}

# Add a diode for every target without a driver in reach ("each"), or without either
# The diodes go on free sites within reach of their pins, so that legalizing moves no other cell,
# and are locked until unlock_pin_diodes, with the diodes and drivers that already protect a pin.
# A diode without a free site in reach takes the nearest site that no held cell covers, and the
# legalizer moves the cells there, or failing that goes to its target place for the legalizer to move.
proc place_pin_diodes {stage {mode missing}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_diode_master]
  set width [$master getWidth]
  set rows {}
  set spacing 0
  set ::pin_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    lappend rows [list $row_y $row_x [$row getSiteCount] $spacing [$row getOrient]]
  }
  set occupied {}
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    occupy_sites occupied $inst $spacing
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      occupy_sites held $inst $spacing
    }
  }
  set added 0
  set present 0
  set pushed 0
  set unplaced 0
  set index 0
  set needed {}
  foreach target [pin_diode_targets] {
    lassign $target iterm net px py reach x y
    lassign [nearest_protection $net $px $py [expr {$mode eq "each" ? "drivers" : "all"}]] distance inst
    if {$distance < 0 || $distance > $reach} {
      lappend needed $target
      continue
    }
    incr present
    # Hold the diode or driver that protects the pin where it is
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::pin_diode_locked $inst
      occupy_sites held $inst $spacing
    }
  }
  foreach target $needed {
    lassign $target iterm net px py reach x y
    set status PLACED
    set orient R0
    set site [free_diode_site $rows occupied $px $py $reach $width]
    if {$site eq {}} {
      set site [pushed_diode_site $rows occupied held $px $py $reach $width]
      if {$site ne {}} {
        incr pushed
      }
    }
    if {$site ne {}} {
      lassign $site x y orient
      set status LOCKED
    } else {
      incr unplaced
    }
    while {[$block findInst "pin_diode_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "pin_diode_$index"]
    $diode setOrient $orient
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus $status
    [$diode findITerm A] connect $net
    if {$status eq "LOCKED"} {
      occupy_sites occupied $diode $spacing
      occupy_sites held $diode $spacing
      lappend ::pin_diode_locked $diode
    }
    incr added
  }
  puts "$stage: $added pin diodes added ($pushed on sites that other cells leave, $unplaced without a site in reach), $present pins had a diode or driver beside them"
  return $added
}

# Count the targets without a diode or driver in reach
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
      puts "$stage: no diode or driver beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (net [$net getName])"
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
  puts [format "%s: %d SRAM inputs and SRAM-driven cell inputs on %d nets with %d diodes; %d without a diode or driver beside them; farthest %.1f um" \
    $stage $count [dict size $nets] $diodes $missing $farthest]
  if {$missing && $fatal} {
    error "$missing pins lack a diode or driver beside them"
  }
  return $missing
}

# Release what place_pin_diodes locked
proc unlock_pin_diodes {} {
  foreach inst $::pin_diode_locked {
    $inst setPlacementStatus PLACED
  }
  set ::pin_diode_locked {}
}

# Give every target a diode or driver beside it, and legalize
# A second and third round add a diode where legalizing took one beyond reach.
proc give_pin_diodes {stage} {
  set mode each
  for {set round 0} {$round < 3} {incr round} {
    if {![place_pin_diodes $stage $mode]} break
    join_fences $stage
    legalize
    unlock_pin_diodes
    set mode missing
  }
  global_connect
  check_pin_diodes $stage
}
