set target $::env(RSC_UTILIZATION_TARGET)
set tolerance $::env(RSC_UTILIZATION_TOLERANCE)
source [file join [file dirname [info script]] start_utilization.tcl]
source [file join [file dirname [info script]] read_def.tcl]

# areas by kind
# Fill and decap only take what the placement left free, so they count as free area.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area [dict create cells 0.0 taps 0.0 macros 0.0 decap 0.0]
set counts [dict create cells 0 taps 0 macros 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    error "check_utilization: [$inst getName] is not placed"
  }
  set kind [switch -glob -- [$master getType] {
    BLOCK* {list macros}
    CORE_SPACER {list fill}
    CORE_WELLTAP {list taps}
    default {expr {[string match $::env(RSC_DECAP) [$master getName]] ? "decap" : "cells"}}
  }]
  if {$kind eq "fill"} continue
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / $units / $units}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
if {$core_area <= 0 || [dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
  error "check_utilization: no core, cells or macros in $::env(RSC_DEF)"
}

# starting utilization
# The outline was frozen with the RTL at 45% of the synthesized cells and the macros, so the
# netlist that synthesis writes from that RTL is held to it. Whole rows move it by 0.3 points.
set start [start_utilization $::env(RSC_NETLIST)]
set start_utilization [expr {100 * ([dict get $start cells] + [dict get $start macros]) / $core_area}]
set verdict [expr {abs($start_utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
puts [format "utilization: start %.2f%% (target %.1f +/- %.1f%%) of a %.0f um2 core: synthesized cells %d, %.0f um2; macros %.0f um2: %s" \
  $start_utilization $target $tolerance $core_area [dict get $start count] [dict get $start cells] [dict get $start macros] $verdict]

# placed utilization, reported
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts [format "utilization: placed %.1f%% of the core: cells %d, %.0f um2; taps %d, %.0f um2; macros %d, %.0f um2; decap %d, %.0f um2 left out" \
  [expr {100 * $used / $core_area}] [dict get $counts cells] [dict get $area cells] [dict get $counts taps] [dict get $area taps] \
  [dict get $counts macros] [dict get $area macros] [dict get $counts decap] [dict get $area decap]]
exit [expr {$verdict ne "pass"}]
