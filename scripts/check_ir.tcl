proc section_values {path section} {
  set values {}
  set inside 0
  foreach line [split [read [set stream [open $path]]] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^\[(.*)\]$} $line -> name]} {
      set inside [expr {$name eq $section}]
    } elseif {$inside && [regexp {^([\w.]+)\s*=\s*([-\d.eE+]+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $stream
  return $values
}

set supply $::env(RSC_SUPPLY)
set limit_mv $::env(RSC_DROP_LIMIT_MV)
set work $::env(RSC_WORK)

set spef $work/ir.spef
source [file dirname [info script]]/read_layout.tcl

# workload activity
set ::clock_tree_built 1
read_sdc $::env(RSC_SDC)
if {![file exists $::env(RSC_SAIF)]} {
  error "check_ir: no activity file $::env(RSC_SAIF); run the workload first"
}
read_saif -scope $::env(RSC_SAIF_SCOPE) $::env(RSC_SAIF)

# macro powers from the limits
set block [ord::get_db_block]
set macro_mw [section_values $::env(RSC_LIMITS) power.macro_mw]
if {![dict size $macro_mw]} {
  error "check_ir: $::env(RSC_LIMITS) gives no macro power"
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} {
    error "check_ir: no power for macro $master in $::env(RSC_LIMITS)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}]
  set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
}
report_power

# feed points
# The block is fed at its boundary, at the ends of the supply straps that reach the die edge:
# met4 on the north and south edges and met5 on the west and east edges. Each point sits 1 um
# inside the edge on the strap's centre line.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources {}
foreach net {VDD VSS} {
  set points {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if {$layer eq "met4" && [$box yMin] == [$die yMin]} {
          lappend points [list $layer $x [expr {[$box yMin] / double($units) + 1}]]
        }
        if {$layer eq "met4" && [$box yMax] == [$die yMax]} {
          lappend points [list $layer $x [expr {[$box yMax] / double($units) - 1}]]
        }
        if {$layer eq "met5" && [$box xMin] == [$die xMin]} {
          lappend points [list $layer [expr {[$box xMin] / double($units) + 1}] $y]
        }
        if {$layer eq "met5" && [$box xMax] == [$die xMax]} {
          lappend points [list $layer [expr {[$box xMax] / double($units) - 1}] $y]
        }
      }
    }
  }
  set points [lsort -unique $points]
  if {![llength $points]} {
    error "check_ir: $net has no strap end on the die edge"
  }
  dict set sources $net $points
}

# sign-off sources
set stream [open $work/power_sources.toml w]
foreach net {VDD VSS} {
  set entries [lmap point [dict get $sources $net] {format {["%s", %.2f, %.2f]} {*}$point}]
  puts $stream "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $stream

# static drop per rail
set failed 0
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc $work/$net.vsrc
  set stream [open $vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $stream [format "%.3f, %.3f, 1, %s" $x $y $level]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $work/$net.voltage.csv

  set stream [open $work/$net.voltage.csv]
  gets $stream
  set worst 0.0
  set place ""
  set pins 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set place "$inst/$pin at ($x, $y)"
    }
  }
  close $stream
  if {!$pins} {
    error "check_ir: no supply pin of $net in the voltage file"
  }
  set drop_mv [expr {1000 * $worst}]
  set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$drop_mv > $limit_mv} {
    set failed 1
  }
  puts [format "ir %s: %.2f mV (limit %.1f mV) at %s, %d pins, %d feed points, macros %.1f mW: %s" \
    $net $drop_mv $limit_mv $place $pins [llength [dict get $sources $net]] $macro_total $verdict]
}
exit $failed
