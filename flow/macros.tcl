set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]

# banks by master and index
set spoke_banks {}
set hold_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_1kbyte_1rw1r_32x256_8 {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "macros: no bank index in [$inst getName]"
      }
      lappend spoke_banks [list $index $inst]
    }
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      lappend hold_banks $inst
    }
  }
}
set spoke_banks [lsort -integer -index 0 $spoke_banks]
if {[lmap bank $spoke_banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  error "macros: spoke banks [lmap bank $spoke_banks {[lindex $bank 1] getName}] are not B0 to B7"
}
if {[llength $hold_banks] != 1} {
  error "macros: found [llength $hold_banks] hold banks"
}
set row [concat [lmap bank [lrange $spoke_banks 0 3] {lindex $bank 1}] $hold_banks \
  [lmap bank [lrange $spoke_banks 4 7] {lindex $bank 1}]]

# top edges on the routing grid
# SRAM tops 0.8 um above a multiple of 6.9 um routed clean on this kit, other offsets overflowed.
set top [expr {round(($core_top - $::env(NORTH_BAND) - 0.8) / 6.9) * 6.9 + 0.8}]

# row from west to east, every port 0 facing north
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] * $to_um}]
set x [expr {$core_left + $::env(END_BAND)}]
set spans {}
foreach inst $row {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] * $to_um}]
  set height [expr {[$master getHeight] * $to_um}]
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-36s x %8.2f  y %7.2f  top %7.2f" [$inst getName] [$master getName] $x $y $top]
  lappend spans [list $x [expr {$x + $width}] $y]
  set x [expr {$x + $width + $::env(CHANNEL)}]
}

# channels
# Soft blockages keep global placement out of the channels, which carry the side pins and the
# address paths up to port 1, while repair can still put buffers there. Each channel starts a
# pin row band below the lower of its two macros, since cells left at the mouth beside the hold
# bank overfilled global routing there.
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  lassign $left -> x1 y_left
  lassign $right x2 -> y_right
  set bottom [expr {min($y_left, $y_right) - $::env(PIN_ROW_BAND)}]
  create_blockage -region [list $x1 $bottom $x2 $top] -soft
}

# south pin rows
# The read data and port 1 pins leave each macro on its south edge. A soft band under every
# macro keeps global placement off that edge, which left global routing a few tracks short there.
foreach span $spans {
  lassign $span x1 x2 bottom
  create_blockage -region [list $x1 [expr {$bottom - $::env(PIN_ROW_BAND)}] $x2 $bottom] -soft
}
