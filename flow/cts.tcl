proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# a trunk buffer at a point of the south band, on the nearest row
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TRUNK_CELL)]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [expr {[$site getHeight] / double($units)}]
  set site_width [expr {[$site getWidth] / double($units)}]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($units)}]
  set core_y [expr {[$core yMin] / double($units)}]
  set left [expr {$core_x + [snap [expr {$x - $core_x - [$master getWidth] / 2.0 / $units}] $site_width]}]
  set bottom [expr {$core_y + [snap [expr {$y - $core_y}] $row_height]}]
  set orient [expr {round(($bottom - $core_y) / $row_height) % 2 ? "MX" : "R0"}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $units)}] [expr {round($bottom * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $output
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($units)}]

# conb_1 spacing holds through every legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# channels and the south band from the placed macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set macros [lsort -integer -index 0 $macros]
set channels {}
set macro_bottom [lindex $macros 0 2]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $units}]
  set macro_bottom [expr {min($macro_bottom, [lindex $right 2])}]
}
set macro_bottom [expr {$macro_bottom / double($units)}]
set trunk_y [expr {$core_bottom + $::env(TRUNK_HEIGHT) * ($macro_bottom - $core_bottom)}]
set tap_count [llength $channels]
if {$tap_count < 2 || ($tap_count & ($tap_count - 1))} {
  error "cts: $tap_count channels, the balanced trunk needs a power of two"
}

set clock_net [[$block findBTerm clk] getNet]

# balanced trunk
# Each level sits halfway between the two points that it drives, so every tap is the same
# distance from the root and the trunk is balanced by its shape.
set points $channels
set levels [list $points]
while {[llength $points] > 1} {
  set points [lmap {west east} $points {expr {($west + $east) / 2.0}}]
  lappend levels $points
}
set sinks [$clock_net getITerms]
set root_net [trunk_buffer clk_trunk_root [lindex $levels end 0] $trunk_y $clock_net]
set drivers [list $root_net]
for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
  set outputs {}
  foreach x [lindex $levels $level] {
    set input [lindex $drivers [expr {[llength $outputs] / 2}]]
    lappend outputs [trunk_buffer clk_trunk_${level}_[llength $outputs] $x $trunk_y $input]
  }
  set drivers $outputs
}
set taps $drivers
global_connect
puts "cts: trunk at y [format %.1f $trunk_y], taps at [join [lmap x $channels {format %.1f $x}] {, }]"

# registers, gates and macro clock pins to the nearest tap
# The macro clock pins stay sinks of the register tree, which the tree builder balances with
# the registers. Taken off and joined to the nearest leaf afterwards, they landed up to 1 mm
# from it and 2 ns early, since no free-running leaf runs along the north band.
set counts [lrepeat $tap_count 0]
foreach iterm $sinks {
  if {[$iterm isOutputSignal]} continue
  set x [expr {[lindex [$iterm getAvgXY] 1] / double($units)}]
  set nearest 0
  for {set tap 1} {$tap < $tap_count} {incr tap} {
    if {abs($x - [lindex $channels $tap]) < abs($x - [lindex $channels $nearest])} {
      set nearest $tap
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "cts: sinks per tap [join $counts {, }]"

# tree below the taps
# Without a list of nets the tree builder keeps the trunk, buffers its long nets and balances
# every sink below the taps, gated or not, as one clock. It spends skew on timing unless a
# bound is given, so the bound leaves room for routing within the skew budget.
set ::env(CTS_ARGS) [list -max_skew $::env(TREE_MAX_SKEW) -repair_clock_nets]
