proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# measured areas
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_widths {}
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] * $to_um}]
  set height [expr {[$master getHeight] * $to_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macro_widths $width
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}
if {[llength $macro_widths] != 9} {
  error "outline: found [llength $macro_widths] macros, the plan has nine"
}

# core from utilization
# The outline was frozen with the RTL, so the core follows the cell area of the first floorplan,
# not that of later netlists.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set sized_area $cell_area
if {[info exists ::env(FROZEN_CELL_AREA)]} {
  set sized_area $::env(FROZEN_CELL_AREA)
}
set core_area [expr {($sized_area + $macro_area) / $utilization}]

# width from the macro row
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] * $to_um}]
set row_height [expr {[$site getHeight] * $to_um}]
set row_length [expr {[tcl::mathop::+ {*}$macro_widths] + ([llength $macro_widths] - 1) * $::env(CHANNEL)}]
set core_width [snap_up [expr {$row_length + 2 * $::env(END_BAND)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set south_band [expr {$core_height - $::env(NORTH_BAND) - $macro_height}]
if {$south_band < $::env(NORTH_BAND)} {
  error "outline: a south band of [format %.1f $south_band] um leaves no room for the datapath"
}

# die around the core, on the site and row grid
set space_x [snap_up $::env(CORE_SPACE) $site_width]
set space_y [snap_up $::env(CORE_SPACE) $row_height]
set core [list $space_x $space_y [expr {$space_x + $core_width}] [expr {$space_y + $core_height}]]
set die [list 0 0 [expr {2 * $space_x + $core_width}] [expr {2 * $space_y + $core_height}]]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]

puts "outline: standard cells  $cell_count cells, [format %.0f $cell_area] um2"
puts "outline: macros          [llength $macro_widths] macros, [format %.0f $macro_area] um2"
puts "outline: core area       ([format %.0f $sized_area] + [format %.0f $macro_area]) / $utilization = [format %.0f $core_area] um2"
puts "outline: macro row       [join [lmap width $macro_widths {format %.2f $width}] " + "] + [expr {[llength $macro_widths] - 1}] x $::env(CHANNEL) = [format %.2f $row_length] um"
puts "outline: core width      [format %.2f $row_length] + 2 x $::env(END_BAND), on the site grid = [format %.2f $core_width] um"
puts "outline: core height     [format %.0f $core_area] / [format %.2f $core_width], in whole rows = [format %.2f $core_height] um"
puts "outline: aspect          [format %.2f [expr {$core_width / $core_height}]]:1"
puts "outline: bands           north $::env(NORTH_BAND), macros [format %.2f $macro_height], south [format %.2f $south_band] um"
puts "outline: core            $::env(CORE_AREA)"
puts "outline: die             $::env(DIE_AREA)"
