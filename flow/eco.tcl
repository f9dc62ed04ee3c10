source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_cells $::env(FILL_CELLS)
set max_rounds 3

# cut resistances, which the extraction rules lack
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# parasitics of the routed wires, maximum RC at the slow corner and minimum at the fast one
proc extract_corners {} {
  foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc worst_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return 0.0
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc violations {} {
  set found [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    setup [worst_slack max] \
    hold [worst_slack min]]
  puts [format "eco: slew %d, capacitance %d, fanout %d, setup %.3f ns, hold %.3f ns" {*}[dict values $found]]
  return $found
}

proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc route_options {name} {
  list -output_drc $::env(REPORTS_DIR)/$name.rpt -verbose 1
}

extract_corners
set round 0
while 1 {
  set found [violations]
  set design_misses [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
  set setup_miss [expr {[dict get $found setup] < 0}]
  set hold_miss [expr {[dict get $found hold] < 0}]
  if {!$design_misses && !$setup_miss && !$hold_miss} break
  if {$round == $max_rounds} {
    error "eco: violations remain after $max_rounds rounds"
  }
  incr round

  # cells and pins as routed
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    } else {
      dict set places [$inst getName] [place_of $inst]
    }
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pin_list $net]
    }
  }

  # repair on the extracted parasitics, of what fails only
  global_route -start_incremental
  if {$design_misses} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0
  }

  # legalize new and resized cells around the others, which stay where they are routed
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]
        && [dict get $places [$inst getName]] eq [place_of $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # new wires for every net whose pins changed or whose cells moved
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [pin_list $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [place_of $inst]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: round $round, $rerouted more nets to route again"
  global_route -end_incremental
  detailed_route {*}[route_options 5_4_eco_drc]

  # rerouted long nets can break the antenna rule again
  set tries 0
  while {[check_antennas] && $tries < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}[route_options 5_4_eco_drc]
    incr tries
  }

  if {[detailed_route_num_drvs]} {
    error "eco: [detailed_route_num_drvs] router violations left"
  }

  filler_placement $fill_cells
  global_connect
  check_placement
  extract_corners
}

if {![design_is_routed]} {
  error "eco: unrouted nets"
}
puts "eco: $round rounds"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
