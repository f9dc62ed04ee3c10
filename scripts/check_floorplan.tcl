# targets of the plan
set utilization_target 45.0
set utilization_tolerance 0.5
set north_band 120.0
set band_tolerance 7.0
set channel_width 60.0
set grid_pitch 6.9
set grid_offset 0.8
set tap_row_min 14.0
set channel_fill_max 0.20
set chain_count 8
set chain_spread 0.10
set signal_layers {met1 met2 met3 met4}
set supply_layers {met1 met4 met5}
set via_landing 5.0
set row_masters {
  sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_32x256_8
}
set row_indices {0 1 2 3 hold 4 5 6 7}
set pin_sides {
  spk_* {north centre}
  pix_* {south centre}
  clk {south centre}
  rst_n {south centre}
  pclk {west any}
  presetn {west any}
  apb_* {west any}
  scan_* {west any}
  test_mode {west any}
}
set channel_kinds {*__tap* *__conb_* *__buf_* *__clkbuf_* *__inv_* *__clkinv_* *__dly* *__df* *__edf* *__sdf* *__sedf*}

set failures 0
proc check {item passed detail} {
  if {$passed} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# flow settings
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
check settings/channels [expr {[dict get $settings CHANNEL] == $channel_width}] \
  "CHANNEL [dict get $settings CHANNEL], plan $channel_width"
check settings/north_band [expr {abs([dict get $settings NORTH_BAND] - $north_band) <= $band_tolerance}] \
  "NORTH_BAND [dict get $settings NORTH_BAND], plan $north_band"
set layer_range "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
check settings/signal_layers [expr {$layer_range eq "[lindex $signal_layers 0]-[lindex $signal_layers end]"}] \
  "signals on $layer_range, plan [lindex $signal_layers 0]-[lindex $signal_layers end]"
check settings/clock_layers [expr {[dict get $settings MIN_CLK_ROUTING_LAYER] in $signal_layers}] \
  "clocks from [dict get $settings MIN_CLK_ROUTING_LAYER]"

read_db $::env(RSC_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "design $::env(RSC_DB): die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# utilization
# The starting figure is the synthesized netlist's cells and macros over the frozen core. The
# placed figure adds scan, taps, the tree and repair, and is only reported.
source [file join [file dirname [info script]] start_utilization.tcl]
set start [start_utilization $::env(RSC_NETLIST)]
set start_utilization [expr {100.0 * ([dict get $start cells] + [dict get $start macros]) / $core_area}]
check utilization [expr {abs($start_utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "start %.2f%% of the core (synthesized cells %.0f um2, macros %.0f um2), plan %.1f +/- %.1f%%" \
    $start_utilization [dict get $start cells] [dict get $start macros] $utilization_target $utilization_tolerance]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "NOTE  utilization: placed %.1f%% of the core (cells and taps %.0f um2)" \
  [expr {100.0 * ($cell_area + [dict get $start macros]) / $core_area}] $cell_area]

# macro row
set row [lsort -real -index 0 [lmap inst $macros {list [um [[$inst getBBox] xMin]] $inst}]]
set row [lmap entry $row {lindex $entry 1}]
check macros/count [expr {[llength $row] == [llength $row_masters]}] "[llength $row] macros, plan [llength $row_masters]"
set masters [lmap inst $row {[$inst getMaster] getName}]
set indices [lmap inst $row {
  if {[[$inst getMaster] getName] eq [lindex $row_masters 4]} {
    string cat hold
  } elseif {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
    string cat $index
  } else {
    string cat ?
  }
}]
check macros/order [expr {$masters eq [lrange $row_masters 0 end] && $indices eq $row_indices}] \
  "west to east B[join $indices " B"], plan B[join $row_indices " B"]"
set orientations [lsort -unique [lmap inst $row {$inst getOrient}]]
check macros/orientation [expr {$orientations eq "MX"}] "orientations $orientations, plan MX"
set statuses [lsort -unique [lmap inst $row {$inst getPlacementStatus}]]
check macros/fixed [expr {[llength [lsearch -all -inline -not -regexp $statuses {FIRM|LOCKED|FIXED|COVER}]] == 0}] \
  "placement status $statuses"
set tops [lsort -unique -real [lmap inst $row {format %.3f [um [[$inst getBBox] yMax]]}]]
set grid_error [tcl::mathfunc::max {*}[lmap top $tops {
  set steps [expr {($top - $grid_offset) / $grid_pitch}]
  expr {abs($steps - round($steps)) * $grid_pitch}
}]]
check macros/top_edges [expr {[llength $tops] == 1 && $grid_error < 0.01}] \
  "top edges at $tops um, [format %.3f $grid_error] um off a multiple of $grid_pitch plus $grid_offset"
set band [expr {[um [$core yMax]] - [lindex $tops end]}]
check macros/north_band [expr {abs($band - $north_band) <= $band_tolerance}] \
  [format "%.1f um from the row to the north edge of the core, plan %.0f" $band $north_band]
set gaps {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  lappend gaps [format %.2f [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
}
set wrong [lmap gap $gaps {expr {abs($gap - $channel_width) > 0.5 ? $gap : [continue]}}]
check macros/channels [expr {[llength $wrong] == 0}] "channels of $gaps um, plan $channel_width"
set inside 1
set on_grid 1
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $row {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set inside 0
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    set on_grid 0
  }
}
check macros/legal [expr {$inside && $on_grid}] "inside the core [expr {$inside ? "yes" : "no"}], on the manufacturing grid [expr {$on_grid ? "yes" : "no"}]"
set margins [list \
  west [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]] \
  east [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]] \
  north $band \
  south [um [expr {[tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]] - [$core yMin]}]]]
set short [dict filter $margins script {side gap} {expr {$gap > 0.001 && $gap < $tap_row_min}}]
check macros/tap_rows [expr {[dict size $short] == 0}] \
  "margins to the core [dict map {side gap} $margins {format %.1f $gap}], each flush or $tap_row_min um or more"

# channels
# The plan lets the address registers, buffers and the gates on the nets of the side pins (chip
# selects, write enables, addresses) stand in the channels, also where repair has put buffers
# between a gate and its pin.
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *__buf_* $name] || [string match *__clkbuf_* $name] ||
        [string match *__inv_* $name] || [string match *__clkinv_* $name]}
}

proc touches_macro {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[[$other getMaster] isBlock]} {
        return 1
      }
      if {$other ne $inst && [repeater $other]} {
        foreach pin [$other getITerms] {
          if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return 0
}

set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set channels {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set x1 [[$left getBBox] xMax]
  set x2 [[$right getBBox] xMin]
  set y1 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
  set y2 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
  lappend channels [list $x1 $y1 $x2 $y2]
}
set uncovered 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set covered 0
  foreach box $blockages {
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
check keepouts/blockages [expr {[llength $channels] > 0 && $uncovered == 0}] \
  "[expr {[llength $channels] - $uncovered}] of [llength $channels] channels under a soft blockage"
set fills {}
set strangers {}
set spares 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    lappend fills none
    continue
  }
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    set name [[$inst getMaster] getName]
    # each channel holds a spare cluster by plan
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {![llength [lmap kind $channel_kinds {expr {[string match $kind $name] ? 1 : [continue]}}]] &&
        ![touches_macro $inst]} {
      lappend strangers "[$inst getName] ($name)"
    }
  }
  lappend fills [format %.3f [expr {$area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}]]
}
set measured [lsearch -all -inline -not $fills none]
check keepouts/cells [expr {[llength $strangers] == 0 && "none" ni $fills && [tcl::mathfunc::max 0 {*}$measured] <= $channel_fill_max}] \
  "channel fill $fills (at most $channel_fill_max), $spares spare cells, [llength $strangers] cells of other logic [lrange $strangers 0 4]"

# pins
set misplaced {}
set unplanned {}
set high {}
set die_width [um [$die dx]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set plan {}
  dict for {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set plan $side
      break
    }
  }
  if {$plan eq ""} {
    lappend unplanned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend high "$name on $layer"
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [list \
        north [expr {[um [$die yMax]] - $y}] south [expr {$y - [um [$die yMin]]}] \
        west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set centred [expr {abs($x - [um [expr {([$die xMin] + [$die xMax]) / 2}]]) <= 0.1 * $die_width}]
      if {$side ne [lindex $plan 0] || ([lindex $plan 1] eq "centre" && !$centred)} {
        lappend misplaced "$name at [format {%.1f %.1f} $x $y] ($side)"
      }
    }
  }
}
check pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side or centre [lrange $misplaced 0 4]"
check pins/planned [expr {[llength $unplanned] == 0}] "[llength $unplanned] ports outside the plan [lrange $unplanned 0 4]"
check pins/layers [expr {[llength $high] == 0}] "[llength $high] pins above [lindex $signal_layers end] [lrange $high 0 4]"

# power grid
set stray {}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr straps $layer
      if {$layer ni $supply_layers && [um [expr {max([$box dx], [$box dy])}]] > $via_landing} {
        lappend stray "[$net getName] on $layer"
      }
    }
  }
}
check grid/layers [expr {[llength $stray] == 0 && [dict exists $straps met4] && [dict exists $straps met5]}] \
  "supply shapes by layer [dict get $straps], [llength $stray] straps off $supply_layers [lrange [lsort -unique $stray] 0 4]"
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check grid/connected [expr {[llength $open] == 0}] "[llength $open] supply pins on no net [lrange $open 0 4]"
set dropped {}
foreach inst $row {
  set box [$inst getBBox]
  foreach supply {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend dropped "[$inst getName] $supply"
    }
  }
}
check grid/macros [expr {[llength $dropped] == 0}] "[llength $dropped] SRAM supplies without vias from the grid [lrange $dropped 0 4]"

# scan chains
proc passes_through {master} {
  foreach pattern {*__buf_* *__bufbuf_* *__bufinv_* *__clkbuf_* *__inv_* *__clkinv_*
                   *__dlygate* *__dlymetal* *__clkdlybuf*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc chain_step {net} {
  # the next scan cell or port behind a net, through buffers and inverters
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $seen} continue
    lappend seen $net
    # a flop may also drive a functional output, so only scan outputs end a chain
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match *__dlxtn* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[passes_through $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set starts [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set stitched 0
foreach start $starts {
  set net [[$block findBTerm $start] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  set detail "not yet stitched: [llength $starts] scan inputs drive nothing"
  if {[info exists ::env(RSC_SCAN)] && $::env(RSC_SCAN) eq "1"} {
    check scan/chains 0 $detail
  } else {
    puts "NOTE  scan/chains: $detail (checked with SCAN=1)"
  }
} else {
  set lengths {}
  set broken {}
  foreach start $starts {
    set net [[$block findBTerm $start] getNet]
    set flops 0
    while 1 {
      set next [chain_step $net]
      if {[llength $next] != 1} {
        lappend broken "$start after $flops flops: [llength $next] ways on"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne [string map {scan_in scan_out} $start]} {
          lappend broken "$start ends at $object"
        }
        break
      }
      if {$kind eq "flop"} {
        incr flops
      }
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend broken "$start stops at [$object getName]"
        break
      }
    }
    lappend lengths $flops
  }
  check scan/count [expr {[llength $starts] == $chain_count && [llength $broken] == 0}] \
    "[llength $starts] chains, plan $chain_count [lrange $broken 0 3]"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check scan/balance [expr {$shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest}] \
    "lengths $lengths, within [expr {int($chain_spread * 100)}]% of each other"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
