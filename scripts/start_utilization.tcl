# start_utilization NETLIST: standard-cell and macro area of a synthesized netlist, in um2,
# with each cell's area taken from its LEF outline
proc start_utilization {netlist} {
  set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set areas [dict create cells 0.0 macros 0.0 count 0]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      close $file
      error "start_utilization: no LEF for $name in $netlist"
    }
    set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
    set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr areas count
  }
  close $file
  if {[dict get $areas count] == 0 || [dict get $areas macros] == 0} {
    error "start_utilization: no cells or macros in $netlist"
  }
  return $areas
}
