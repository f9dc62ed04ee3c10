proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(TREE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc mean_arrival {clock} {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $sinks]}
}

set block [ord::get_db_block]

# every clock port drives a tree
# A clock of a few registers can be left without a buffer, and a port that drives registers
# directly has no tree, so it gets one buffer. Clock gates at the root are part of the tree.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![tree_cell [$iterm getInst]]} {
      incr direct
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell $::env(TRUNK_CELL) \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port drove $direct pins directly, now through ${port}_root"
  }
}

# constraints with the tree
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# pclk level with clk
# In shift both clocks come from one source, so the small APB tree is delayed at its root to
# the mean latency of the core tree. That spares a chain of hold buffers on every path between
# the two clocks. The latencies are those of the slow corner.
set delays 0
while 1 {
  set core [mean_arrival clk]
  set apb [mean_arrival pclk]
  if {$apb + $::env(APB_DELAY_STEP) / 2 >= $core || $delays >= 20} break
  set net [[$block findBTerm pclk] getNet]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(APB_DELAY_CELL) \
    -buffer_name pclk_delay -net_name pclk_delay]
  set_dont_touch $buffer
  incr delays
}
puts [format "cts: pclk mean latency %.3f ns after %d delay cells, clk %.3f ns" $apb $delays $core]

# tree before repair, for the failing-path classes
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
