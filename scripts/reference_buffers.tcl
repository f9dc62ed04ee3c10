set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_verilog $::env(RSC_NETLIST)
link_design rsc
read_sdc $::env(RSC_SDC)

proc figures {} {
  set area 0.0
  set buffers 0
  set cells [get_cells *]
  foreach cell $cells {
    set master [get_lib_cells -of_objects $cell]
    set area [expr {$area + [get_property $master area]}]
    if {[get_property $master is_buffer]} {
      incr buffers
    }
  }
  return [list [llength $cells] [format %.1f $area] $buffers \
    [sta::max_slew_violation_count] [sta::max_fanout_violation_count] [sta::max_capacitance_violation_count] \
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
}

set before [figures]

# buffering
# With no cell placed, the trees are planned by load alone. Synthesis leaves asynchronous reset
# nets to layout, and the core reset's test-mode bypass alone drives 414 pins, 410 of them resets.
set options {}
if {[info exists ::env(RSC_REPAIR_OPTIONS)]} {
  set options $::env(RSC_REPAIR_OPTIONS)
}
repair_design -pre_placement {*}$options

set after [figures]

set report [open $::env(RSC_REPORT) w]
puts $report [format "%-26s %14s %14s" "" synthesized buffered]
set names {cells area_um2 buffers "slew violations" "fanout violations" "capacitance violations" "setup wns slow (ns)"}
foreach name $names first $before second $after {
  puts $report [format "%-26s %14s %14s" $name $first $second]
}
close $report

write_verilog $::env(RSC_OUT)
