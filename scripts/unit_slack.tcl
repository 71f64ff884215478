# Worst setup slack by unit
source flow/common.tcl
set database [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "$build_dir/detail_place.odb"}]
set slack_limit [expr {[info exists ::env(UNIT_SLACK)] ? $::env(UNIT_SLACK) : 0.0}]
set parasitics [expr {[info exists ::env(UNIT_PARASITICS)] ? $::env(UNIT_PARASITICS) : "placement"}]
if {![file exists $database]} {
  puts "Unit slack: FAIL: no database $database"
  exit 1
}
open_design $database
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_constraints $func_sdc
set_wires
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  read_spef -corner slow $parasitics
} else {
  puts "Unit slack: FAIL: no parasitics $parasitics"
  exit 1
}
puts "Unit slack: $database, $parasitics parasitics, endpoints under $slack_limit ns at the slow corner"

# Name a register pin by its unit, or by its register without bit indices
proc unit_of {pin} {
  set parts [split $pin /]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  }
  regsub {_reg(\[\d+\])*$} $unit {} unit
  regsub -all {\[\d+\]} $unit {} unit
  return $unit
}
proc register_of {pin} {
  set name [join [lrange [split $pin /] 0 end-1] /]
  regsub {_reg$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

# Count the cells on a path
proc path_depth {path} {
  set depth 0
  foreach pin [[$path path] pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  return [expr {$depth - 1}]
}

# Group the endpoints by unit, and by start and end register
set worst [dict create]
set count [dict create]
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max $slack_limit] {
  set pin [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  set unit [unit_of $pin]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  dict incr count $unit
  set start [get_full_name [get_property $path startpoint]]
  set key [list [register_of $start] [register_of $pin]]
  if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
    set endpoints [expr {[dict exists $pairs $key] ? [lindex [dict get $pairs $key] 2] : 0}]
    dict set pairs $key [list $slack [path_depth $path] $endpoints]
  }
  dict set pairs $key [lreplace [dict get $pairs $key] 2 2 [expr {[lindex [dict get $pairs $key] 2] + 1}]]
}

# Print the units, worst first
puts [format "%-40s %9s %8s" Unit Endpoints Worst]
foreach unit [lsort -command {apply {{a b} {upvar worst w; expr {[dict get $w $a] < [dict get $w $b] ? -1 : 1}}}} [dict keys $worst]] {
  puts [format "%-40s %9d %8.3f" $unit [dict get $count $unit] [dict get $worst $unit]]
}

# Print the start and end registers, worst first
puts ""
puts [format "%-44s %-44s %9s %8s %6s" Start End Endpoints Worst Cells]
foreach key [lsort -command {apply {{a b} {upvar pairs p; expr {[lindex [dict get $p $a] 0] < [lindex [dict get $p $b] 0] ? -1 : 1}}}} [dict keys $pairs]] {
  lassign [dict get $pairs $key] slack depth endpoints
  puts [format "%-44s %-44s %9d %8.3f %6d" {*}$key $endpoints $slack $depth]
}
