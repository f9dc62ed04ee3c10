source [file join [file dirname [info script]] read_def.tcl]

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 * $::to_um}] [expr {([$box yMin] + [$box yMax]) / 2 * $::to_um}]
}

proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# units by the register names that the netlist keeps, each in its own colour, and the name
# prefix of the registers that place its label
set units {
  "read slices" {g_slice*} g_slice[1].
  "writer" {u_writer.*} u_writer.write
  "hold" {u_hold.*} u_hold.
  "peak, interpolator" {u_peak.* u_interp.*} u_peak.
  "mapper" {u_mapper.*} u_mapper.
  "sequencer" {u_sequencer.*} u_sequencer.
  "walker" {u_walker.*} u_walker.
  "output" {u_output.*} u_output.
}

# labels at the middle of those registers
set labels {}
foreach {name patterns prefix} $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend labels $name [median $xs] [median $ys]
}

# cells listed in RSC_MARK (an ECO's cells, the spare clusters), with a label (RSC_MARK_LABEL, none
# if empty) at the middle of each group of 20 or more in a 500 um column
set marked {}
if {[info exists ::env(RSC_MARK)]} {
  set stream [open $::env(RSC_MARK)]
  set marked [lmap name [split [string trim [read $stream]] \n] {$block findInst $name}]
  close $stream
  if {![llength $marked] || "NULL" in $marked} {
    error "layout_picture: $::env(RSC_MARK) names cells that the layout lacks"
  }
  set groups {}
  foreach inst $marked {
    lassign [centre $inst] x y
    dict lappend groups [expr {int($x / 500)}] [list $x $y]
  }
  dict for {column places} $groups {
    set label [expr {[info exists ::env(RSC_MARK_LABEL)] ? $::env(RSC_MARK_LABEL) : "ECO"}]
    if {[llength $places] >= 20 && $label ne ""} {
      lappend labels $label [median [lmap place $places {lindex $place 0}]] [expr {[median [lmap place $places {lindex $place 1}]] + 60}]
    }
  }
}

# The leaves of the clock tree are taken off the clock nets in this copy, so that the viewer
# draws only the trunk and its branches, whose loads are all buffer inputs.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A"} {
      $net setSigType SIGNAL
      break
    }
  }
}

# registers by unit, macros and the clock trunk, without signal wires, grid and fill
# Display controls work only with the viewer running, so the picture is taken inside it.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible [expr {[llength $marked] == 0}]
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  # With cells to mark, only they are highlighted, so that they stand out from the units.
  if {[llength $marked]} {
    foreach inst $marked {
      select -type Inst -name [$inst getName] -highlight 0
    }
  } else {
    set group 0
    foreach {name patterns prefix} $units {
      foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
      }
      incr group
    }
  }
  foreach {name x y} $labels {
    gui::add_label $x $y $name center white 12
  }
  save_image -width 1400 $::env(RSC_IMAGE)
} false
