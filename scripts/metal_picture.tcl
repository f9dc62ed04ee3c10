source [file join [file dirname [info script]] read_def.tcl]

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# cells and nets that the change lists, each of which the layout must hold
set cells {}
set roles [dict create]
set nets {}
set stream [open $::env(RSC_CHANGE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^cell (\S+) (\S+)} $line -> name role]} {
    if {[$block findInst $name] eq "NULL"} {
      error "metal_picture: $::env(RSC_CHANGE) names cell $name, which the layout lacks"
    }
    lappend cells $name
    dict set roles $role $name
  } elseif {[regexp {^net (\S+)} $line -> name]} {
    if {[$block findNet $name] eq "NULL"} {
      error "metal_picture: $::env(RSC_CHANGE) names net $name, which the layout lacks"
    }
    lappend nets $name
  }
}
close $stream
if {![llength $nets]} {
  error "metal_picture: $::env(RSC_CHANGE) names no net"
}

# Selection takes a pattern, so the escapes and brackets of a name each match one character.
proc pattern {name} {
  string map {\\ ? [ ? ] ?} $name
}

# a label under each cell of a role in RSC_LABELS
set labels {}
foreach role $::env(RSC_LABELS) {
  if {![dict exists $roles $role]} {
    error "metal_picture: $::env(RSC_CHANGE) gives no cell the role $role"
  }
  set box [[$block findInst [dict get $roles $role]] getBBox]
  lappend labels $role [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um - 40}]
}

# macros and cells without wires, grid and fill, then the changed nets and the cells they join
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach name $nets {
    select -type Net -name [pattern $name] -highlight 0
  }
  foreach name $cells {
    select -type Inst -name [pattern $name] -highlight 1
  }
  foreach {name x y} $labels {
    gui::add_label $x $y $name center white 12
  }
  save_image -width 1400 $::env(RSC_IMAGE)
} false
