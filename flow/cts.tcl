# Clock tree
source flow/common.tcl
source flow/backend.tcl
open_design $build_dir/detail_place.odb
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
read_constraints $func_sdc
set_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean late arrival, at the slow corner, over the register clock pins of one clock
proc register_latency {clock} {
  global sram_masters
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $sram_masters} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Move each clock gate onto the centre of its registers
# A gate's input is on the clock net of 7,600 pins, which placement hardly weighs, so a gate can
# sit far from the registers it drives.
set gate_master sg13g2_slgcp_1
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {!$loads} continue
  lassign [$inst getLocation] x y
  set target_x [expr {round($sum_x / $loads)}]
  set target_y [expr {round($sum_y / $loads)}]
  if {hypot($target_x - $x, $target_y - $y) > 20.0 * $dbu} {
    $inst setLocation $target_x $target_y
    incr gates_moved
  }
}
puts "Clock tree: $gates_moved clock gates moved onto their registers"
legalize

# Take the SRAM clock pins off the clock for the tree
# The SRAMs are clocked about 0.5 ns ahead of the registers to cover their input hold, so their pins
# are hung on an earlier point of the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_pins $pin
  $pin disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins held apart"

# Put a clock buffer ahead of the given sinks, on no clock net yet
proc insert_strip_buffer {name sinks location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Feed the registers under the bottom row of macros from a buffer in a clear column
# The tree builder's wire estimate runs straight through a macro, but no vertical route crosses an
# SRAM, whose obstructions reach Metal4. On the routed database of 899a923 the branch nets that ran
# from north of the tile buffers to the port strip under them were routed at three to four times
# their half-perimeter, and the strip's registers came 0.4 ns later than the estimate, the latest
# of the clock. Each clock net's strip registers get a buffer of their own in the clear column
# between the macros, nearest the registers' mean place, and a tree of their own inside the strip.
# The buffer is held off its clock net while the trees are built, since the tree builder balanced
# such a branch by delaying the whole register tree (0.56 ns more insertion on 899a923's database),
# and is hung on its own tree once that is built, as the SRAMs are.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set strip_depth [expr {250 * $dbu}]
set halo [expr {round($macro_halo * $dbu)}]
set core_box [$block getCoreArea]
set strip_top {}
set shadows {}
foreach box [macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {$y0 - [$core_box yMin] > $strip_depth} continue
  set top [expr {$y0 - $halo}]
  set strip_top [expr {$strip_top eq {} ? $top : min($strip_top, $top)}]
  lappend shadows [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
}
set strip_buffers {}
set strip_roots {}
if {$strip_top ne {}} {
  # Clear columns between and beside the shadows
  set columns {}
  set left [$core_box xMin]
  foreach shadow [lsort -integer -index 0 $shadows] {
    lassign $shadow x0 x1
    if {$x0 > $left} {
      lappend columns [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$core_box xMax]} {
    lappend columns [list $left [$core_box xMax]]
  }
  set strip_sinks [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$y >= $strip_top} continue
    dict lappend strip_sinks [[$clock getNet] getName] $clock
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict for {name sinks} $strip_sinks {
    if {[llength $sinks] < 16} continue
    set sum_x 0.0
    foreach iterm $sinks {
      set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
    }
    set mean_x [expr {$sum_x / [llength $sinks]}]
    set best {}
    foreach column $columns {
      lassign $column x0 x1
      set x [expr {min(max($mean_x, $x0 + 10 * $dbu), $x1 - 10 * $dbu)}]
      if {$best eq {} || abs($x - $mean_x) < abs([lindex $best 0] - $mean_x)} {
        set best [list $x]
      }
    }
    set x [expr {round([lindex $best 0])}]
    set y [expr {round(([$core_box yMin] + $strip_top) / 2 / $row_height) * $row_height}]
    set buffer_name strip_clock_[llength $strip_buffers]
    lappend strip_buffers [insert_strip_buffer $buffer_name $sinks [list $x $y]]
    lappend strip_roots $name
    puts [format "Clock tree: %s drives %d registers of %s under the macros from %.0f, %.0f um" \
      $buffer_name [llength $sinks] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  legalize
}

# Clock slew target
# Sign-off allows 150 ps of clock slew at the typical corner, which the flow does not load. At the
# loads of clock nets the slow corner's output slew of buf_8 and buf_16 is 1.40 to 1.54 times the
# typical one, and extracted slews at register clock pins came within 6% of the placement estimate,
# so the target at the slow corner is 150 ps * 1.40 / 1.06, about 200 ps. The fast corner's slews
# are about 0.7 times the typical ones and never bind.
set clock_slew_limit 0.20

# Build the trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
set_max_transition -clock_path $clock_slew_limit [all_clocks]
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_options [list -root_buf sg13g2_buf_16 -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 200 \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load]
clock_tree_synthesis {*}$tree_options

# Build each strip's tree: its registers in runs of eight along the strip, each run on a leaf
# buffer at its centre, and the buffers in runs of eight again up to the strip buffer
# A second call of the tree builder in one session stops on CTS-0065, and the strip, a band of
# about 110 um, needs no more than runs along it.
proc build_strip_tree {buffer} {
  set block [ord::get_db_block]
  set root [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set level 0
  set index 0
  while {[llength $loads] > 8} {
    set placed [lmap iterm $loads { list [lindex [$iterm getAvgXY] 1] $iterm }]
    set placed [lsort -integer -index 0 $placed]
    set next {}
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
      set run [lrange $placed $first [expr {$first + 7}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $run {
        lassign [[lindex $item 1] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $run]
      set name [$buffer getName]_$level\_$index
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach item $run {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $net
      }
      [$cell findITerm A] connect $root
      [$cell findITerm X] connect $net
      $cell setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $cell setPlacementStatus PLACED
      lappend next [$cell findITerm A]
      incr index
    }
    set loads $next
    incr level
  }
  return $level
}
foreach buffer $strip_buffers {
  puts "Clock tree: [$buffer getName] tree of [build_strip_tree $buffer] levels"
}

# Cells that a clock passes through
set clock_cells {^sg13g2_(buf|inv|slgcp|lgcp)_}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Place a new clock buffer on a clock net, ahead of the given loads
proc insert_clock_buffer {name master net loads location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give each register on a branch net a leaf buffer of its own
# The tree builder leaves a cluster of a single register unbuffered, on the net that feeds the
# cluster buffers, so that register sees the far end of a branch wire. On the routed database of
# aabe9bc one of them (stage3.deshuffle.mask_high_reg, 290 um from its buf_16) had 162.6 ps of slew
# at the typical corner, where the placement estimate gave 89 ps.
set leaves 0
set leaf_roots [list [[$block findBTerm clk] getNet] [[$block findBTerm axi_clk] getNet]]
foreach buffer $strip_buffers {
  lappend leaf_roots [[$buffer findITerm X] getNet]
}
foreach root $leaf_roots {
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp $clock_cells [[$inst getMaster] getName]]} {
        incr branches
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {!$branches} continue
    foreach iterm $registers {
      insert_clock_buffer clock_leaf_$leaves sg13g2_buf_8 $net [list $iterm] [[$iterm getInst] getLocation]
      incr leaves
    }
  }
}
puts "Clock tree: $leaves registers on branch nets given leaf buffers"
join_fences "Clock tree"
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each clock gate whose registers run early
# The tree builder balances the gated trees against the free one only coarsely. The inverse
# transform's bank gate, with 1,024 registers, came 0.11 ns ahead of the core mean. A buf_4 stage
# adds about 0.13 ns, so a gate gets one when its registers are about half of that early.
set core_latency [register_latency clk]
set gate_step 0.06
set gate_stages 0
for {set round 0} {$round < 3} {incr round} {
  set gate_arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        dict lappend gate_arrivals [$inst getName] [get_property $pin arrival_max_rise]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set inserted 0
  dict for {name arrivals} $gate_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$core_latency - $mean < $gate_step} continue
    set gate [$block findInst $name]
    set input [$gate findITerm CLK]
    insert_clock_buffer clock_gate_delay_$gate_stages sg13g2_buf_4 [$input getNet] [list $input] [$gate getLocation]
    puts [format "Clock tree: %s, %d registers at %.3f ns, delayed by one stage" $name [llength $arrivals] $mean]
    incr gate_stages
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
  set core_latency [register_latency clk]
}

# Copy core clock paths for the AXI clock
# Paths between the two clocks are timed as synchronous, so axi_clk must reach its registers at the
# core mean at every corner. Much of the core tree's delay is wire, which a delay of cells alone
# does not track across corners, so the AXI tree repeats the buffers and wire delays of the path
# to a core register beside each group of AXI registers. The port registers stand at their pins
# on the east edge and the reset and clear synchronizers by the register block in the west, about
# 1,900 um apart, so one copy serving both cannot balance them.

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Take the builder's axi_clk tree apart
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks {}
set axi_tree {}
set frontier [list $axi_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $clock_cells [[$inst getMaster] getName]]} {
      lappend axi_tree $inst
      if {[output_net $inst] ne "NULL"} {
        lappend frontier [output_net $inst]
      }
    } else {
      lappend axi_sinks $iterm
    }
  }
}
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect $axi_net
}
foreach inst $axi_tree {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "Clock tree: axi_clk tree of [llength $axi_tree] buffers removed from [llength $axi_sinks] registers"

# Gather the AXI registers into groups, each within 300 um of another member
set axi_groups {}
foreach iterm $axi_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set near [list $iterm]
  set apart {}
  foreach group $axi_groups {
    set joined 0
    foreach member $group {
      lassign [[$member getInst] getLocation] member_x member_y
      if {abs($x - $member_x) + abs($y - $member_y) < 300 * $dbu} {
        set joined 1
        break
      }
    }
    if {$joined} {
      lappend near {*}$group
    } else {
      lappend apart $group
    }
  }
  set axi_groups [linsert $apart end $near]
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return {}
    }
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Ungated core register nearest a point within 20 ps of the core mean, with its clock path
proc pick_model {point} {
  global core_latency
  lassign $point point_x point_y
  set model {}
  set model_distance 1e12
  foreach pin [all_registers -clock clk -clock_pins] {
    if {abs([get_property $pin arrival_max_rise] - $core_latency) > 0.02} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$distance >= $model_distance} continue
    set path [clock_path $iterm]
    if {[llength $path] < 3} continue
    set model [list $path [get_full_name $pin] $distance]
    set model_distance $distance
  }
  if {![llength $model]} {
    error "no ungated core register within 20 ps of the core mean"
  }
  return $model
}

# Length of clock wire whose delay, with its distributed capacitance, is the given one
# The product is the platform's clock wire resistance and capacitance per micron.
proc wire_length {delay} {
  set product [expr {2.48603e-3 * 1.44812e-4}]
  return [expr {sqrt(2.0 * $delay / $product)}]
}

# Macro keep-outs, where rows are cut
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core_box [$block getCoreArea]

proc free_site {x y} {
  global core_box keep_outs
  if {$x < [$core_box xMin] || $x > [$core_box xMax] || $y < [$core_box yMin] || $y > [$core_box yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Place the next copy the given length from the last one
# The detour runs at right angles to the longer side, away from the last copy, or past it to the
# other side. A detour that ends on a macro's halo is turned to the other side, because the
# legalizer would pull the buffer off it by as much as 170 um and cut 0.2 ns from the copy.
proc detour {from to length} {
  global core_box dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set extra [expr {$length * $dbu - abs($x1 - $x0) - abs($y1 - $y0)}]
  if {$extra <= 0} {
    return $to
  }
  if {abs($x1 - $x0) >= abs($y1 - $y0)} {
    set sign [expr {$y1 >= $y0 ? 1 : -1}]
    set ahead [list $x1 [expr {round($y1 + $sign * $extra)}]]
    set behind [list $x1 [expr {round($y0 - $sign * (abs($y1 - $y0) + $extra))}]]
  } else {
    set sign [expr {$x1 >= $x0 ? 1 : -1}]
    set ahead [list [expr {round($x1 + $sign * $extra)}] $y1]
    set behind [list [expr {round($x0 - $sign * (abs($x1 - $x0) + $extra))}] $y1]
  }
  foreach candidate [list $ahead $behind] {
    if {[free_site {*}$candidate]} {
      return $candidate
    }
  }
  lassign $ahead x y
  return [list [expr {max([$core_box xMin], min([$core_box xMax], $x))}] \
    [expr {max([$core_box yMin], min([$core_box yMax], $y))}]]
}

# Place a copy the given length of wire from the last one, towards its target
# A copy whose target lies beyond that length stops short on the way, and the next copy makes up
# the distance.
proc reach {from to length} {
  global dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set span [expr {$length * $dbu}]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {abs($dx) + abs($dy) <= $span} {
    return [detour $from $to $length]
  }
  set sign_x [expr {$dx < 0 ? -1 : 1}]
  set sign_y [expr {$dy < 0 ? -1 : 1}]
  set run_x [expr {min(abs($dx), $span)}]
  set run_y [expr {min(abs($dy), $span)}]
  set across [list [expr {round($x0 + $sign_x * $run_x)}] [expr {round($y0 + $sign_y * ($span - $run_x))}]]
  set along [list [expr {round($x0 + $sign_x * ($span - $run_y))}] [expr {round($y0 + $sign_y * $run_y)}]]
  foreach candidate [list $across $along] {
    if {[free_site {*}$candidate]} {
      return $candidate
    }
  }
  return $across
}

# Build each group's copy from the port
# Groups share the copies of the stages that their models share. The model's last two stages
# become a driver at the centre of the group and a leaf of the model's size for every 8 registers.
set copies [dict create]
set originals [dict create]
set parents [dict create]
set targets [dict create]
set lengths [dict create]
set group_drivers {}
set leaves 0
set chains {}
foreach group $axi_groups {
  set point [centre $group]
  lassign [pick_model $point] model model_pin model_distance
  puts [format "Clock tree: %d axi_clk registers copy the %d buffers to %s, %.0f um away" \
    [llength $group] [llength $model] $model_pin [expr {$model_distance / $dbu}]]
  set net $axi_net
  set parent {}
  set chain {}
  set last [expr {[llength $model] - 2}]
  for {set stage 0} {$stage <= $last} {incr stage} {
    set original [lindex $model $stage]
    if {[dict exists $copies $original]} {
      set copy [dict get $copies $original]
    } else {
      set target [expr {$stage == $last ? $point : [$original getLocation]}]
      set copy [insert_clock_buffer axi_clk_copy_[dict size $copies] [[$original getMaster] getName] \
        $net {} $target]
      dict set copies $original $copy
      dict set originals $copy $original
      dict set targets $copy $target
      if {$stage > 0} {
        set wire [expr {[get_property [sta::find_pin [$original getName]/A] arrival_max_rise] \
          - [get_property [sta::find_pin [$parent getName]/X] arrival_max_rise]}]
        dict set parents $copy $parent
        dict set lengths $copy [wire_length $wire]
      }
    }
    lappend chain $copy
    set parent $original
    set net [[$copy findITerm X] getNet]
  }
  lappend group_drivers $copy

  # Cluster the group's registers in rows of at most 8 under leaves
  set leaf_master [[[lindex $model end] getMaster] getName]
  set sorted [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : $ax > $bx)}
  }}} $group]
  set clusters [expr {([llength $sorted] + 7) / 8}]
  set first 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set next [expr {round(double($cluster + 1) * [llength $sorted] / $clusters)}]
    set loads [lrange $sorted $first [expr {$next - 1}]]
    set first $next
    set leaf [insert_clock_buffer axi_clk_leaf_$leaves $leaf_master $net $loads [centre $loads]]
    dict set originals $leaf [lindex $model end]
    lappend chain $leaf
    incr leaves
  }
  lappend chains $chain
}
dict for {copy parent} $parents {
  dict set parents $copy [dict get $copies $parent]
}

# Mean late arrival of the rising edge over the given clock pins, at each corner
proc corner_means {pins} {
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest [dict create]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> corner]} continue
      set arrival [$path arrival]
      if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
        dict set latest $corner $arrival
      }
    }
    $paths finish
    dict for {corner arrival} $latest {
      dict lappend arrivals $corner $arrival
    }
  }
  set means [dict create]
  dict for {corner values} $arrivals {
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  }
  return $means
}

proc group_offsets {group} {
  global core_means
  set pins [lmap iterm $group { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set offsets [dict create]
  dict for {corner mean} [corner_means $pins] {
    dict set offsets $corner [expr {$mean - [dict get $core_means $corner]}]
  }
  return $offsets
}

# Offsets weighed against the clock report's limits
proc offset_score {offsets} {
  return [expr {max(abs([dict get $offsets slow]) / 0.10, abs([dict get $offsets fast]) / 0.08)}]
}

# Core mean at each corner
set core_means [corner_means [lmap pin [all_registers -clock clk -clock_pins] {
  expr {[[[$pin instance] cell] name] in $sram_masters ? [continue] : $pin}
}]]

# Match each copy's input to its original's arrival, a few rounds
# A wire's delay goes with the square of its length, so each round scales the length by the root
# of the wanted over the measured delay. Each group's driver takes up the group's remaining offset.
# The copies are sized by the ratio of their loads to their originals' once the lengths are near,
# because a copy drives less than its original, which drives all of its branches.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc net_load {iterm} {
  return [[sta::find_net [[$iterm getNet] getName]] capacitance [sta::find_scene slow] max]
}
proc arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}
for {set round 0} {$round < 5} {incr round} {
  dict for {copy target} $targets {
    if {[dict exists $parents $copy]} {
      set from [[dict get $parents $copy] getLocation]
      if {$copy in $group_drivers} {
        set target [detour $from $target [dict get $lengths $copy]]
      } else {
        set target [reach $from $target [dict get $lengths $copy]]
      }
    }
    $copy setLocation {*}$target
    $copy setPlacementStatus PLACED
  }
  join_fences "Clock tree"
  legalize
  estimate_parasitics -placement
  sta::worst_slack -max
  if {$round == 1} {
    dict for {copy original} $originals {
      set ratio [expr {[net_load [$copy findITerm X]] / [net_load [$original findITerm X]]}]
      set size [expr {[lsearch $buffer_sizes [[$original getMaster] getName]] + round(log($ratio) / log(2))}]
      set size [expr {max(0, min([llength $buffer_sizes] - 1, $size))}]
      $copy swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
    }
    estimate_parasitics -placement
    sta::worst_slack -max
  }
  set group_offset [dict create]
  foreach group $axi_groups driver $group_drivers {
    set offsets [group_offsets $group]
    dict set group_offset $driver [dict get $offsets slow]
    puts [format "Clock tree: round %d, %d axi_clk registers, offset %.3f ns slow, %.3f ns fast" \
      $round [llength $group] [dict get $offsets slow] [dict get $offsets fast]]
  }
  dict for {copy parent} $parents {
    set measured [expr {[arrival $copy A] - [arrival $parent X]}]
    if {[dict exists $group_offset $copy]} {
      set wanted [expr {$measured - [dict get $group_offset $copy]}]
    } else {
      set wanted [expr {[arrival [dict get $originals $copy] A] - [arrival $parent X]}]
    }
    set scale [expr {sqrt(max(0.01, $wanted) / max(0.01, $measured))}]
    dict set lengths $copy [expr {min(3000.0, [dict get $lengths $copy] * max(0.5, min(2.0, $scale)))}]
  }
}

# Trim each group by resizing its own copies one step at a time, from the leaves up
set trims 0
foreach group $axi_groups chain $chains {
  set offsets [group_offsets $group]
  set shared [concat {*}[lmap other $chains { expr {$other eq $chain ? [continue] : $other} }]]
  set stages [lmap copy $chain { expr {$copy in $shared ? [continue] : $copy} }]
  set group_leaves [lmap copy $stages { expr {[string match axi_clk_leaf_* [$copy getName]] ? $copy : [continue]} }]
  set drivers [lreverse [lmap copy $stages { expr {[string match axi_clk_leaf_* [$copy getName]] ? [continue] : $copy} }]]
  set candidates [list $group_leaves {*}[lmap driver $drivers { list $driver }]]
  foreach candidate $candidates {
    while {[offset_score $offsets] > 0.3} {
      set step [expr {[dict get $offsets slow] < 0 ? -1 : 1}]
      set previous [lmap buffer $candidate { $buffer getMaster }]
      set changed 0
      foreach buffer $candidate {
        set size [expr {[lsearch $buffer_sizes [[$buffer getMaster] getName]] + $step}]
        if {$size < 0 || $size >= [llength $buffer_sizes]} continue
        $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
        set changed 1
      }
      if {!$changed} break
      estimate_parasitics -placement
      set trial [group_offsets $group]
      if {[offset_score $trial] >= [offset_score $offsets]} {
        foreach buffer $candidate master $previous {
          $buffer swapMaster $master
        }
        estimate_parasitics -placement
        break
      }
      set offsets $trial
      incr trims
    }
  }
  puts [format "Clock tree: %d axi_clk registers, %d copies, offset %.3f ns slow, %.3f ns fast" \
    [llength $group] [llength $stages] [dict get $offsets slow] [dict get $offsets fast]]
}
puts "Clock tree: $trims axi_clk trims"
join_fences "Clock tree"
legalize
estimate_parasitics -placement

# Collect the nets of a tree from its root through buffers, short of the buffers hung on it
proc collect_tree_nets {root {skip {^(strip_feed|sram_clock)_}}} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[regexp $skip [$inst getName]]} continue
      lappend frontier [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# Length of a route between two points, round any macro that both L-shaped routes would cross
# No vertical route crosses an SRAM (obstructions up to Metal4), and a horizontal one on Metal5
# competes with the SRAM's power straps, so a macro between the points costs the way round it.
proc route_distance {x1 y1 x2 y2} {
  global macro_obstacles
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  foreach box $macro_obstacles {
    lassign $box bx0 by0 bx1 by1
    set lo_x [expr {min($x1, $x2)}]
    set hi_x [expr {max($x1, $x2)}]
    set lo_y [expr {min($y1, $y2)}]
    set hi_y [expr {max($y1, $y2)}]
    if {$lo_y <= $by0 && $hi_y >= $by1 && $lo_x >= $bx0 && $hi_x <= $bx1} {
      set length [expr {$length + 2 * min($lo_x - $bx0, $bx1 - $hi_x)}]
    } elseif {$lo_x <= $bx0 && $hi_x >= $bx1 && $lo_y >= $by0 && $hi_y <= $by1} {
      set length [expr {$length + 2 * min($lo_y - $by0, $by1 - $hi_y)}]
    }
  }
  return $length
}
# Shrunk a little, so that a pin on a macro's edge lies outside its box
set macro_obstacles [lmap box [macro_boxes] {
  lassign $box x0 y0 x1 y1
  set inset [expr {5 * $dbu}]
  list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]
}]

# Pick the tree net whose arrival, plus the estimated buffer and wire, comes nearest the target
proc pick_tap {tree_nets target pin_x pin_y offset {tried {}}} {
  global dbu per_micron distance_weight
  set chosen {}
  set chosen_cost 1e9
  foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] >= 9 || $net in $tried} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {[route_distance $x $y $pin_x $pin_y] / double($dbu)}]
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set cost [expr {abs($arrival + $offset + $per_micron * $distance - $target) + $distance_weight * $distance}]
    if {$cost < $chosen_cost} {
      set chosen_cost $cost
      set chosen [list $net $arrival $distance $x $y]
    }
  }
  return $chosen
}

# Hang each strip buffer on its clock's tree, so that its registers meet the core mean
# A feed buffer beside the tap drives the wire down the clear column to the strip buffer. The first
# guess of the strip tree's delay is corrected by measurement, as the SRAMs' below.
set per_micron 0.0004
set distance_weight 0.0003
set strip_target [register_latency clk]
set strip_feeds {}
set strip_offsets {}
foreach buffer $strip_buffers {
  set name [string map {strip_clock strip_feed} [$buffer getName]]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$feed findITerm X] connect $net
  [$buffer findITerm A] connect $net
  lappend strip_feeds $feed
  lappend strip_offsets 1.2
}
proc strip_mean {buffer} {
  set total 0.0
  set count 0
  set frontier [list [[$buffer findITerm X] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set total [expr {$total + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}
set strip_taps [dict create]
set best_feeds [dict create]
for {set round 0} {$round < 4 && [llength $strip_buffers]} {incr round} {
  set pending 0
  foreach buffer $strip_buffers feed $strip_feeds root $strip_roots offset $strip_offsets {
    lassign [[$buffer findITerm A] getAvgXY] found pin_x pin_y
    set nets [collect_tree_nets [$block findNet $root]]
    lassign [pick_tap $nets $strip_target $pin_x $pin_y $offset] net arrival distance x y
    set input [$feed findITerm A]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $feed setLocation $x $y
      $feed setPlacementStatus PLACED
      incr pending
    }
    dict set strip_taps $feed [list $net $arrival $distance]
  }
  if {!$pending} break
  estimate_parasitics -placement
  sta::worst_slack -max
  set next {}
  set worst 0.0
  foreach buffer $strip_buffers feed $strip_feeds {
    lassign [dict get $strip_taps $feed] net tap_arrival distance
    set mean [strip_mean $buffer]
    puts [format "Clock tree: %s on %s, %.0f um, registers at %.3f ns against %.3f ns" \
      [$buffer getName] [$net getName] $distance $mean $strip_target]
    set error [expr {abs($mean - $strip_target)}]
    set worst [expr {max($worst, $error)}]
    if {![dict exists $best_feeds $feed] || $error < [lindex [dict get $best_feeds $feed] 0]} {
      dict set best_feeds $feed [list $error $net {*}[$feed getLocation]]
    }
    lappend next [expr {$mean - $tap_arrival - $per_micron * $distance}]
  }
  set strip_offsets $next
  if {$worst < 0.04} break
}
dict for {feed best} $best_feeds {
  lassign $best error net x y
  set input [$feed findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    $feed setLocation $x $y
    puts "Clock tree: [$feed getName] back on its best tap, [$net getName]"
  }
}
if {[llength $strip_buffers]} {
  join_fences "Clock tree"
  legalize
  estimate_parasitics -placement
  set core_latency [register_latency clk]
}

# Hang each SRAM clock pin on the core tree about 0.5 ns ahead of the registers
# Each SRAM gets a buffer of its own beside a tree buffer whose output arrives early enough, so its
# long wire loads no register branch. The estimate of that buffer and wire is corrected by measurement.
# A near tap is worth 0.1 ns of error for every 300 um, since a long wire on one buffer slows the edge.
set sram_lead 0.5
set target [expr {$core_latency - $sram_lead}]
set tree_nets [collect_tree_nets [[$block findBTerm clk] getNet] {^sram_clock_}]
set offsets {}
set buffers {}
foreach pin $sram_pins {
  set name sram_clock_[llength $buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  lappend buffers $buffer
  lappend offsets 0.25
}
sta::worst_slack -max
set best_taps [dict create]
set tried_taps [dict create]
for {set round 0} {$round < 6} {incr round} {
  set pending 0
  foreach pin $sram_pins buffer $buffers offset $offsets {
    lassign [$pin getAvgXY] found pin_x pin_y
    # An SRAM not yet within 0.1 ns of its target tries a tap that it has not tried
    set tried [expr {[dict exists $tried_taps $buffer] ? [dict get $tried_taps $buffer] : {}}]
    if {[dict exists $best_taps $buffer] && [lindex [dict get $best_taps $buffer] 0] < 0.1} {
      lassign [dict get $best_taps $buffer] error net x y
      set input [$buffer findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        incr pending
      }
      dict set taps $buffer [list $net [lindex [dict get $taps $buffer] 1] [lindex [dict get $taps $buffer] 2]]
      continue
    }
    lassign [pick_tap $tree_nets $target $pin_x $pin_y $offset $tried] net arrival distance x y
    dict lappend tried_taps $buffer $net
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr pending
    }
    dict set taps $buffer [list $net $arrival $distance]
  }
  if {!$pending} break
  estimate_parasitics -placement
  sta::worst_slack -max
  set next {}
  set worst 0.0
  foreach pin $sram_pins buffer $buffers offset $offsets {
    lassign [dict get $taps $buffer] net tap_arrival distance
    set sram [$pin getInst]
    set arrival [get_property [sta::find_pin [$sram getName]/A_CLK] arrival_max_rise]
    puts [format "Clock tree: %s on %s, %.0f um, arrival %.3f ns, lead %.3f ns" \
      [$sram getName] [$net getName] $distance $arrival [expr {$core_latency - $arrival}]]
    set error [expr {abs($arrival - $target)}]
    set worst [expr {max($worst, $error)}]
    if {![dict exists $best_taps $buffer] || $error < [lindex [dict get $best_taps $buffer] 0]} {
      dict set best_taps $buffer [list $error $net {*}[$buffer getLocation]]
    }
    lappend next [expr {$arrival - $tap_arrival - $per_micron * $distance}]
  }
  set offsets $next
  if {$worst < 0.1} break
}

# Go back to each SRAM's best tap where the rounds ended on a worse one
# The rounds can swing between taps, as tile_buffer[1]'s did on the timing-driven placement.
set restored 0
dict for {buffer best} $best_taps {
  lassign $best error net x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    incr restored
  }
}
if {$restored} {
  estimate_parasitics -placement
  sta::worst_slack -max
  puts "Clock tree: $restored SRAM clock buffers back on their best taps"
}
join_fences "Clock tree"
legalize

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which the SDC takes from the tree once
# clock_tree_built is set.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts_skew.rpt

# Repair setup
set setup_tns [expr {[info exists ::env(CTS_REPAIR_TNS)] ? $::env(CTS_REPAIR_TNS) : 100}]
repair_timing -setup -setup_margin 0.0 -repair_tns $setup_tns
remove_rebuffer_chains "Clock tree"
estimate_parasitics -placement
puts "Clock tree: [strengthen_failing_buffers] buffers on failing paths resized"
estimate_parasitics -placement
mend_slow_drivers "Clock tree" 0.0
join_fences "Setup repair"
legalize
estimate_parasitics -placement

# Repair hold at every corner, on the functional and the scan paths
# Freeing scan_en and test_mode puts the shift paths (scan data, lockup latch, reset bypass) into the
# same hold analysis. Shift mode clocks both pins in phase, as their aligned rising edges are here.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05

# Repair the slew that hold buffers leave on SRAM inputs, whose limit is 0.6 ns
repair_design -slew_margin 20 -cap_margin 20
join_fences "Hold repair"
legalize

# Resize on the paths that hold and slew repair slowed, then repair hold again
# Hold and slew repair took the worst setup path from -0.339 to -0.385 ns on the tree of a9a94f0.
# A round of sizing alone, with no new buffers, brought it back to -0.332 ns.
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap"
legalize
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
join_fences "Hold repair"
legalize
optimize_mirroring
check_placement -verbose

# Report both corners with the functional constraints restored
read_constraints $func_sdc
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_drv.rpt
report_stage cts
report_figures cts [slack_figures]
write_db $build_dir/cts.odb
