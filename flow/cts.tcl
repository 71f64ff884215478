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

# Build the trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# Sign-off allows 150 ps of clock slew at the typical corner, about 200 ps at the slow one, and one
# leaf of the first tree reached 154 ps, so the tree's own repair works to 180 ps at the slow corner.
set_max_transition -clock_path 0.18 [all_clocks]
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
join_fences "Clock tree"
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the AXI tree to the core tree's mean
# Paths between the two clocks are timed as synchronous, but the tree builder balances each clock
# alone, and the 56 AXI registers make a much shallower tree than the core's.
set core_latency [register_latency clk]
set axi_latency [register_latency axi_clk]
puts [format "Clock tree: register latency clk %.3f ns, axi_clk %.3f ns before balancing" $core_latency $axi_latency]
set axi_net [[$block findBTerm axi_clk] getNet]

proc delay_axi_clock {stages {cell sg13g2_buf_4}} {
  global axi_net block axi_stages
  set master [[ord::get_db] findMaster $cell]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index $axi_stages
    incr axi_stages
    set loads [lmap iterm [$axi_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffer [odb::dbInst_create $block $master axi_clk_delay_$index]
    set net [odb::dbNet_create $block axi_clk_delay_${index}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $axi_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  return [register_latency axi_clk]
}

# Measure one stage, insert the estimated rest at once, then correct by single stages
set axi_stages 0
set latency [delay_axi_clock 1]
set stage_delay [expr {$latency - $axi_latency}]
if {$stage_delay < 0.01} {
  error "a delay stage on axi_clk added [format %.3f $stage_delay] ns"
}
set axi_latency $latency
set missing [expr {int(floor(($core_latency - $axi_latency) / $stage_delay)) - 1}]
if {$missing > 0} {
  set axi_latency [delay_axi_clock $missing]
}
while {$axi_latency < $core_latency - $stage_delay && $axi_stages < 40} {
  set axi_latency [delay_axi_clock 1]
}

# Close the rest with small stages
# A buf_4 stage is about a quarter of a nanosecond, twice the offset that the clock report allows.
while {$axi_latency < $core_latency - 0.05 && $axi_stages < 60} {
  set axi_latency [delay_axi_clock 1 sg13g2_buf_1]
}
puts [format "Clock tree: %d delay stages of %.3f ns on axi_clk, register latency now %.3f ns" \
  $axi_stages $stage_delay $axi_latency]

# Collect the nets of the core tree above the clock gates
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend frontier [[$inst findITerm X] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Pick the tree net whose arrival, plus the estimated buffer and wire, comes nearest the target
proc pick_tap {pin_x pin_y offset} {
  global tree_nets dbu target per_micron distance_weight
  set chosen {}
  set chosen_cost 1e9
  foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] >= 9} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/X] arrival_max_rise]
    set cost [expr {abs($arrival + $offset + $per_micron * $distance - $target) + $distance_weight * $distance}]
    if {$cost < $chosen_cost} {
      set chosen_cost $cost
      set chosen [list $net $arrival $distance $x $y]
    }
  }
  return $chosen
}

# Hang each SRAM clock pin on the core tree about 0.5 ns ahead of the registers
# Each SRAM gets a buffer of its own beside a tree buffer whose output arrives early enough, so its
# long wire loads no register branch. The estimate of that buffer and wire is corrected by measurement.
# A near tap is worth 0.1 ns of error for every 300 um, since a long wire on one buffer slows the edge.
set sram_lead 0.5
set target [expr {$core_latency - $sram_lead}]
set per_micron 0.0004
set distance_weight 0.0003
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
for {set round 0} {$round < 3} {incr round} {
  set pending 0
  foreach pin $sram_pins buffer $buffers offset $offsets {
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [pick_tap $pin_x $pin_y $offset] net arrival distance x y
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
    set worst [expr {max($worst, abs($arrival - $target))}]
    lappend next [expr {$arrival - $tap_arrival - $per_micron * $distance}]
  }
  set offsets $next
  if {$worst < 0.1} break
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
