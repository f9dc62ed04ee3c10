source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNIT_DATABASE) $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_slice\[\d\])\.} $name -> unit]} {
    return slice
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [string range $unit 2 end]
  }
  return ""
}

# register centroid and spread of each unit
set units {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [expr {$x * $to_um}] [expr {$y * $to_um}]]
}
puts "units: unit registers x_mean x_min x_max y_mean"
foreach unit [lsort [dict keys $units]] {
  set points [dict get $units $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set count [llength $points]
  puts [format "unit %-10s %5d %7.0f %7.0f %7.0f %5.0f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# worst setup paths by pair of units
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 4.0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set from [unit_of $start]
  set to [unit_of $end]
  if {$from eq ""} {set from port}
  if {$to eq ""} {set to port}
  set slack [get_property $path slack]
  set key "$from>$to"
  if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
    dict set pairs $key [list $slack [expr {[dict exists $pairs $key] ? [lindex [dict get $pairs $key] 1] + 1 : 1}]]
  } else {
    dict set pairs $key [list [lindex [dict get $pairs $key] 0] [expr {[lindex [dict get $pairs $key] 1] + 1}]]
  }
}
puts "pairs: from>to worst_slack endpoints_under_4ns"
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] slack count
  puts [format "pair %-24s %7.3f %6d" $key $slack $count]
}
