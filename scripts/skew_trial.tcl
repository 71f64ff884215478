# Trial of useful clock skew on the routed ECO's database, timed before any routing
# Some registers that miss setup at the slow corner are clocked early by the tree: on the routed
# ECO of the eighth pass, lane 2's window registers capture about 0.26 ns before the registers
# that launch into them, while the paths that they launch have over 1.5 ns of slack. Each such
# register is moved onto a delayed branch of its leaf net: a chain of buffers that drives it and
# its partners on the same leaf. The delay is held within the register's own setup slack as a
# launcher and its hold slack at both corners in func mode.
# This trial only inserts the buffers and times the result on the ECO's extraction, with the new
# nets and the shortened leaves on their wire estimate. It neither repairs hold nor times shift
# mode, legalizes nor routes, writes no database, and its figures are estimates.
source flow/common.tcl
source flow/backend.tcl
set start [clock seconds]
proc progress {text} {
  puts [format "skew: %s (%.1f min)" $text [expr {([clock seconds] - $::start) / 60.0}]]
}

set input_db [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build_dir/eco.odb"}]
set extraction [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "$build_dir/eco_after"}]

open_design $input_db
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
set ::clock_tree_built 1
read_extracted $extraction
read_constraints $func_sdc
set_wires
read_extracted $extraction
time_like_signoff
set block [ord::get_db_block]

proc func_figures {report} {
  lassign [electrical_violators $report] slew capacitance
  return [list \
    [list func_setup_slow_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]] \
    [list func_setup_slow_tns_ns [format %.1f [sta::total_negative_slack -max -corner slow]]] \
    [list func_hold_fast_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]] \
    [list func_hold_slow_wns_ns [format %.3f [sta::worst_slack -min -corner slow]]] \
    [list func_slew_violators $slew] \
    [list func_capacitance_violators $capacitance]]
}
set func_before [func_figures $build_dir/skew_trial_before_drv]

# Worst slack in ns of the paths that a search finds, or a large value when it finds none
# A search returns one path for each path group (the clock's, and the asynchronous one for the
# reset pin), and frees the path ends of the search before, so each result is read at once.
proc first_slack {args} {
  set worst 99.0
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e9)}]
  }
  return $worst
}

# Setup target, margins, the fast corner's share of a delay taken at the slow corner, and the
# slack that a register must have left to take one more buffer stage
set setup_target 0.05
set launch_margin 0.10
set hold_margin 0.10
set fast_share 0.7
set stage_room 0.15
set max_stages 4
set delay_cell sg13g2_buf_2

# Collect the registers that miss the target, with what each needs and may take
proc register_needs {target} {
  global launch_margin hold_margin fast_share stage_room
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $target] {
    lappend ends [list [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e9}]]
  }
  set needs [dict create]
  foreach end $ends {
    lassign $end pin slack
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set inst [$pin_object instance]
    set cell [get_name [$inst liberty_cell]]
    if {![string match sg13g2_sdfrbpq_* $cell]} continue
    set name [get_full_name $inst]
    if {[dict exists $needs $name]} continue
    set launch [first_slack -from $inst -path_delay max -corner slow]
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    # The scan input and enable are left out: their hold in shift mode is repaired by buffers on
    # the scan path alone, which this trial does not do.
    set data_inputs {}
    foreach pin $inputs {
      if {[get_name $pin] ni {CLK SCD SCE}} {
        lappend data_inputs [get_full_name $pin]
      }
    }
    set hold_fast [first_slack -to [get_pins $data_inputs] -path_delay min -corner fast]
    set hold_slow [first_slack -to [get_pins $data_inputs] -path_delay min -corner slow]
    set allowed [expr {min($launch - $target - $launch_margin, ($hold_fast - $hold_margin) / $fast_share,
      $hold_slow - $hold_margin)}]
    set need [expr {$target - $slack}]
    set delay [expr {min($need, $allowed)}]
    if {$allowed < $stage_room} continue
    dict set needs $name [list $need $allowed $delay $slack $launch $hold_fast $hold_slow]
  }
  return $needs
}

# Centre of a list of pins, in microns
proc pins_centre {pins} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}

# Add one buffer stage in front of the registers of each leaf that still need delay
# A register is delayed one stage at a time until it meets the target or may take no more; on
# each leaf the registers that still need delay share the stage.
set stages_added 0
set delayed [dict create]
set report_lines {}
for {set stage 1} {$stage <= $max_stages} {incr stage} {
  set needs [register_needs $setup_target]
  set leaves [dict create]
  dict for {name figures} $needs {
    lassign $figures need allowed delay
    set clock_pin [get_pins $name/CLK]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend leaves $leaf $clock_pin
    if {![dict exists $delayed $name]} {
      dict set delayed $name $figures
    }
  }
  if {![dict size $leaves]} break
  dict for {leaf pins} $leaves {
    set location [pins_centre $pins]
    set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets $leaf] -load_pins $pins \
      -location $location -buffer_name skew_buffer -net_name skew_net]
    set input [get_pins -of_objects $buffer -filter "direction==input"]
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    est::estimate_parasitic_net [get_nets -of_objects $input]
    est::estimate_parasitic_net [get_nets -of_objects $output]
    incr stages_added
    lappend report_lines "stage $stage leaf $leaf registers [llength $pins] buffer [get_full_name $buffer]"
  }
  sta::delays_invalid
  progress [format "stage %d: %d leaves, setup %.3f ns, TNS %.1f ns, hold %.3f ns fast" $stage \
    [dict size $leaves] [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
set file [open $build_dir/skew_trial_delays.rpt w]
dict for {name figures} $delayed {
  puts $file [format "%-60s need %.3f allowed %.3f slack %.3f launch %.3f hold_fast %.3f hold_slow %.3f" \
    $name {*}[lrange $figures 0 1] {*}[lrange $figures 3 end]]
}
puts $file [join $report_lines \n]
close $file
progress "$stages_added buffer stages on [dict size $delayed] registers"


# Figures before and after, and the endpoints that still miss
set func_after [func_figures $build_dir/skew_trial_after_drv]
set lines {}
foreach figure_before $func_before figure_after $func_after {
  lappend lines [format "%-32s %10s %10s" [lindex $figure_before 0] [lindex $figure_before 1] \
    [lindex $figure_after 1]]
}
lappend lines "registers_delayed [dict size $delayed]" "buffer_stages $stages_added"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend lines [format "miss %-60s %.3f" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e9}]]
}
set file [open $build_dir/skew_trial.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
