set platform $::env(FLOW_HOME)/platforms/sky130hd
set limit $::env(RSC_UTILIZATION_LIMIT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(RSC_LEFS) {
  read_lef $lef
}
read_def $::env(RSC_DEF)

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

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100 * $used / $core_area}]
set verdict [expr {$utilization <= $limit ? "pass" : "FAIL"}]
puts [format "utilization: %.1f%% (limit %.1f%%) of a %.0f um2 core: cells %d, %.0f um2; taps %d, %.0f um2; macros %d, %.0f um2; decap %d, %.0f um2 left out: %s" \
  $utilization $limit $core_area [dict get $counts cells] [dict get $area cells] [dict get $counts taps] [dict get $area taps] \
  [dict get $counts macros] [dict get $area macros] [dict get $counts decap] [dict get $area decap] $verdict]
exit [expr {$utilization > $limit}]
