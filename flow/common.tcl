# Shared flow settings

# Design
set design dvdec
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set corner_names {slow fast}
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
proc corner_libs {corner} {
  global platform_dir sram_dir sram_masters corner_suffix macro_suffix
  set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_[dict get $macro_suffix $corner].lib
  }
  return $libs
}

# Cells kept out of mapping and repair, as the kit's platform lists them
proc platform_dont_use {} {
  global platform_dir
  set text [read [set file [open $platform_dir/config.mk]]]
  close $file
  if {![regexp {DONT_USE_CELLS\s*\+?=((?:[^\n]*\\\n)*[^\n]*)} $text -> cells]} {
    error "no DONT_USE_CELLS in $platform_dir/config.mk"
  }
  return [string map {\\ ""} [string trim $cells]]
}

# Cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4

# Floorplan
set target_utilization 0.52
set frozen_die {2419.20 1512.00}
set die_aspect 1.6
set core_margin 10.0
set macro_halo 40.0
set port_strip 150.0
set tile_gap 320.0
set event_gap 80.0
# Keep the segment buffers apart by the PWell width between NWells of different nets (SG13G2 Layout
# Rules, NW.b1), because both SRAMs draw NWell up to the edge where they meet.
set segment_gap 1.8
set fence_density 0.60
set fence_aspect 1.5
set south_pin_pitch 2.88
set side_pin_pitch 2.94

# Clock and interface modes
set func_sdc constraints/dvdec_func.sdc
set shift_sdc constraints/dvdec_shift.sdc

# Routing layers
# Metal1 holds the cells' pins and rails, so global routing starts on Metal2.
set min_signal_layer Metal2
set max_signal_layer Metal5

# Open a stage in OpenROAD
proc open_design {odb} {
  global corner_names
  set_thread_count 4
  read_db $odb
  read_corner_libs
}

proc read_corner_libs {} {
  global corner_names
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a mode's constraints, failing on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc: [llength [lsort -unique $unmatched]] names match nothing"
  }
}

# Fail on endpoints that no constraint reaches
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  if {[regexp {(\d+) unconstrained endpoint} $messages -> count] && $count > 0} {
    error "$count unconstrained endpoints"
  }
  if {[regexp -nocase {unclocked|no clock} $messages]} {
    error "registers without a clock"
  }
}

# Print the figures of a stage
proc report_stage {stage {parasitics ""}} {
  global build_dir
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6 / pow([$block getDbUnitsPerMicron], 2) * 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match "*fill*" [$master getName]]} continue
    incr cells
    if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set utilization [expr {($area + $macro_area) / $core_area}]
  set report [open $build_dir/$stage.rpt w]
  set lines [list \
    "stage $stage" \
    "cells $cells" \
    "buffers $buffers" \
    "cells_without_buffers [expr {$cells - $buffers}]" \
    "cell_area_um2 [format %.0f $area]" \
    "macro_area_um2 [format %.0f $macro_area]" \
    "core_area_um2 [format %.0f $core_area]" \
    "utilization [format %.3f $utilization]"]
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
    lappend lines "wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]" \
      "tns_slow_ns [format %.3f [sta::total_negative_slack -max -corner slow]]" \
      "hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Source a hook when its script exists
proc run_hook {name} {
  set script flow/hooks/$name.tcl
  if {[file exists $script]} {
    puts "Running hook $script"
    uplevel #0 [list source $script]
  }
}

# Wire parasitics and layers for placement-based estimates
# The platform's layer values (2.5 ohm/um on Metal2, 0.086 fF/um on Metal5, 2 ohm a via) are far
# from the kit's extraction, which gave 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via and up to
# 0.21 fF/um at the slow corner on the routed pass of aabe9bc, and the sign-off scales wire
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. The values below are fitted to
# that extraction (runs/correlation.rst). The signal wire resistance is that of nets 300 to 1,000 um
# long, where wire delay counts. The clock wire takes 0.52 ohm/um, a fit of the mean insertion of
# the routed tree of cb3c32e (2.712 ns extracted at the slow corner, 3.686 ns estimated at the mean
# clock net's 3.25 ohm/um), since that mean is set by the leaf nets' vias while the trunk runs on
# Metal4 and Metal5.
set wire_capacitance {Metal2 1.461e-4 Metal3 1.717e-4 Metal4 1.598e-4 Metal5 1.873e-4 signal 1.706e-4 clock 1.633e-4}
set wire_resistance {Metal2 4.4e-4 Metal3 4.4e-4 Metal4 4.4e-4 Metal5 4.4e-4 signal 1.3e-3 clock 5.2e-4}
set via_resistance {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set corner_capacitance_scale {slow 1.12 fast 0.88}

# A session that loads one corner without naming it passes that corner as session_corner.
proc set_wires {{session_corner ""}} {
  global platform_dir min_signal_layer max_signal_layer corner_names
  global wire_capacitance wire_resistance via_resistance corner_capacitance_scale
  source $platform_dir/setRC.tcl
  set corners [expr {$session_corner eq "" ? $corner_names : [list $session_corner]}]
  foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    set option [expr {$session_corner eq "" ? [list -corner $corner] : {}}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc {*}$option -layer $layer -resistance [dict get $wire_resistance $layer] \
        -capacitance [expr {[dict get $wire_capacitance $layer] * $scale}]
    }
    dict for {via resistance} $via_resistance {
      set_layer_rc {*}$option -via $via -resistance $resistance
    }
    foreach kind {signal clock} {
      set_wire_rc {*}$option -$kind -resistance [dict get $wire_resistance $kind] \
        -capacitance [expr {[dict get $wire_capacitance $kind] * $scale}]
    }
  }
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach cell [platform_dont_use] {
    set_dont_use [get_lib_cells */$cell]
  }
}

# Remove chains of rebuffers left in series by setup repair
# On paths that it cannot close, repair_timing strings up to 50 rebuffers one after another inside
# a few tens of microns, 0.1 ns each. Every buffer of a chain of three or more is removed except
# the first, which drives from the original gate. remove_buffers strips every buffer in the design
# when given a name that matches nothing, so the names are checked first.
proc remove_rebuffer_chains {stage} {
  set block [ord::get_db_block]
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }
  set next [dict create]
  set previous [dict create]
  dict for {name inst} $rebuffers {
    set net [[$inst findITerm X] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] != 0} continue
    set sink [[lindex $sinks 0] getInst]
    if {[dict exists $rebuffers [$sink getName]]} {
      dict set next $name [$sink getName]
      dict set previous [$sink getName] $name
    }
  }
  set names {}
  set chains 0
  foreach name [dict keys $next] {
    if {[dict exists $previous $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      incr chains
      foreach member [lrange $chain 1 end] {
        lappend names [string map {"\\" ""} $member]
      }
    }
  }
  puts "$stage: [dict size $rebuffers] rebuffers, $chains chains of three or more"
  if {[llength $names] == 0} {
    return 0
  }
  if {[llength [get_cells $names]] != [llength $names]} {
    error "$stage: rebuffer names do not match their cells"
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "$stage: removed $removed buffers for [llength $names] rebuffers"
  }
  puts "$stage: removed $removed rebuffers"
  return $removed
}

# Take every buf_2 and buf_4 on a failing path to buf_8
# repair_timing leaves most fanout buffers at buf_2, whose 0.3 to 0.5 ns a level add up to 2 ns
# over a few trees in series. Taking every buffer on a failing path to buf_8 cut the total
# negative slack by more than half.
proc strengthen_failing_buffers {} {
  set block [ord::get_db_block]
  set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4}} continue
    set output [get_pins [string map {"\\" ""} [$inst getName]]/X]
    if {[get_property $output slack_max] < 0.0} {
      $inst swapMaster $strong_buffer
      incr resized
    }
  }
  return $resized
}

# List the stronger sizes of a cell within its family and function, weakest first
proc stronger_cells {cell} {
  if {![regexp {^(.*)_([0-9]+)$} [get_name $cell] -> family drive]} {
    return {}
  }
  set cells {}
  foreach other [get_lib_cells [get_name [$cell liberty_library]]/${family}_*] {
    if {[regexp {_([0-9]+)$} [get_name $other] -> strength] && $strength > $drive &&
        [get_name $other] eq "${family}_$strength" && ![get_property $other dont_use] &&
        [sta::equiv_cells $cell $other]} {
      lappend cells [list $strength $other]
    }
  }
  return [lmap pair [lsort -integer -index 0 $cells] { lindex $pair 1 }]
}

# Size up or buffer the slow drivers of paths under a slack, at the slow corner
# Some cells come in one size only (nand3_1, nand4_1, a221oi_1, o21ai_1), and setup repair leaves
# them driving long nets across the table's fence. On the detailed placement of ab3e07f a nand4_1
# on 452 um took 1.8 ns of the allocator's path, and the placer's spread of the table's read tree
# alone moved that path by 0.4 ns between two netlists that differ only in the register block.
# Each driver on such a path whose slew passes 0.5 ns is sized up where a stronger size clears it,
# and is otherwise buffered at its own location, so that the buffer drives the long net.
proc mend_slow_drivers {stage slack_max {parasitics placement}} {
  set slow_slew 0.5
  set block [ord::get_db_block]
  set strongest_buffer [lindex [stronger_cells [lindex [get_lib_cells */sg13g2_buf_1] 0]] end]

  # Collect the slow driver pins of the paths
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    foreach pin [[$path path] pins] {
      if {[string match */CLK [get_full_name $pin]]} break
      if {![$pin is_driver] || [$pin is_top_level_port] || [get_property $pin slew_max] <= $slow_slew} continue
      dict set drivers [get_full_name $pin] $pin
    }
  }

  # Size each driver up, or buffer it
  set sized 0
  set buffered 0
  dict for {name pin} $drivers {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set net [get_nets -of_objects $pin]
    set mended 0
    foreach stronger [stronger_cells $cell] {
      replace_cell $inst $stronger
      if {[get_property $pin slew_max] <= $slow_slew} {
        set mended 1
        incr sized
        break
      }
    }
    if {!$mended} {
      if {[$inst liberty_cell] ne $cell} {
        replace_cell $inst $cell
      }
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # insert_buffer refuses an estimate that a resize left stale (EST-0104): estimate again
      if {[catch {insert_buffer -net $net -buffer_cell $strongest_buffer -buffer_name slow_driver_buffer \
          -location $location} message]} {
        if {![string match *EST-0104* $message]} {
          error $message
        }
        estimate_parasitics -$parasitics
        insert_buffer -net $net -buffer_cell $strongest_buffer -buffer_name slow_driver_buffer \
          -location $location
      }
      incr buffered
    }
  }
  estimate_parasitics -$parasitics
  puts "$stage: [dict size $drivers] slow drivers on paths under $slack_max ns, $sized sized, $buffered buffered"
  return [dict size $drivers]
}
