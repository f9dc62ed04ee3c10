source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNIT_DATABASE) $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# the edge that the clock's rising edge becomes, after an odd number of inverters
proc arrival {pin {inverted 0}} {
  set value [get_property [get_pins $pin] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_levels: $pin has no arrival"
  }
  return $value
}

proc slew {pin} {
  get_property [get_pins $pin] slew_max_rise
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# walk the tree from the port, one level of cells at a time
set nets [list [list $root 0 free 0]]
set cells {}
set sinks {}
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net depth kind inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend sinks [list macro $kind $depth [arrival [pin_name $iterm]] [pin_name $iterm] [slew [pin_name $iterm]]]
        continue
      }
      if {[$master isSequential] && ![string match $::env(GATE_CELLS) $name]} {
        lappend sinks [list register $kind $depth [arrival [pin_name $iterm]] [pin_name $iterm] [slew [pin_name $iterm]]]
        continue
      }
      set output [output_of $inst]
      if {$output eq ""} continue
      set level [expr {$depth + 1}]
      set cell_kind [expr {[string match $::env(GATE_CELLS) $name] ? "gated" : $kind}]
      set output_inverted [expr {$inverted ^ [string match *inv* $name]}]
      set fanout [llength [[$output getNet] getITerms]]
      lappend cells [list $level $cell_kind $name [arrival [pin_name $output] $output_inverted] $fanout]
      lappend next [list [$output getNet] $level $cell_kind $output_inverted]
    }
  }
  set nets $next
}

# cells per level
puts "levels: level kind cells arrival_min arrival_mean arrival_max fanout_mean masters"
foreach level [lsort -integer -unique [lmap cell $cells {lindex $cell 0}]] {
  foreach kind {free gated} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 -integer $cells $level] $kind]
    if {![llength $group]} continue
    set times [lmap cell $group {lindex $cell 3}]
    set fanouts [lmap cell $group {lindex $cell 4}]
    set masters {}
    foreach cell $group {
      dict incr masters [string map {sky130_fd_sc_hd__ ""} [lindex $cell 2]]
    }
    puts [format "level %2d %-5s %5d %.3f %.3f %.3f %.1f %s" $level $kind [llength $group] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] $masters]
  }
}

# sinks by kind and depth
puts "sinks: kind branch depth count arrival_min arrival_mean arrival_max"
set all {}
foreach kind {register macro} {
  foreach branch {free gated} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks $kind] $branch]
    foreach depth [lsort -integer -unique [lmap sink $group {lindex $sink 2}]] {
      set times [lmap sink [lsearch -all -inline -index 2 -integer $group $depth] {lindex $sink 3}]
      puts [format "sink %-8s %-5s %2d %5d %.3f %.3f %.3f" $kind $branch $depth [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
}
set times [lmap sink $sinks {lindex $sink 3}]
set latest [lindex [lsort -real -index 3 $sinks] end]
set slews [lmap sink $sinks {lindex $sink 5}]
set histogram {}
foreach time $times {
  dict incr histogram [format %.1f [expr {floor($time * 10) / 10.0}]]
}
puts "arrivals by 0.1 ns: [join [lmap bin [lsort -real [dict keys $histogram]] {format %s:%d $bin [dict get $histogram $bin]}] { }]"
puts [format "slew at sinks: max %.3f, mean %.3f, over 0.25: %d" [tcl::mathfunc::max {*}$slews] \
  [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [llength [lmap value $slews {expr {$value > 0.25 ? 1 : [continue]}}]]]
puts [format "clock %s: %d sinks, arrival mean %.3f, min %.3f, max %.3f at %s" $::env(CLOCK_PORT) [llength $sinks] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [lindex $latest 4]]
