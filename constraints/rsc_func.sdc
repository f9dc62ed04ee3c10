# core clock
# The SRAM read data follows the falling edge of clk and is captured on the next rising edge.
# This half-cycle path is timed as it stands, with no exception.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.375 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# The layout flow leaves both pins free, so that its repair also meets hold on the shift paths.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Functional mode: shift is off and the clock gates and reset synchronizers work normally.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The flow's copy of the SRAM view drops the pins' 0.04 ns slew limit, which no cell meets, so
# this limit is the one that repair works to at the SRAM pins.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# spoke input
set core [at_mean_arrival clk]
set spoke_inputs [get_ports {spk_valid spk_header spk_data[*]}]
set_input_delay {*}$core -max 5.0 $spoke_inputs
set_input_delay {*}$core -min 0.0 $spoke_inputs
set_output_delay {*}$core -max 5.0 [get_ports spk_ready]
set_output_delay {*}$core -min 0.0 [get_ports spk_ready]

# pixel output
set_output_delay {*}$core -max 5.6 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -max 5.6 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]

# apb
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports, a fifth of the period on each side
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
# Both resets assert asynchronously and release through their own two-flop synchronizer, so the
# release only has to reach the synchronizer within one period of its clock. Hold is not checked,
# since the synchronizer absorbs any arrival.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous. Every request, acknowledge and reset status crosses through a
# two-flop synchronizer, and the held address, data and read words are stable for at least two
# cycles of the receiving clock before they are read. Each crossing is bounded by one clk period,
# so a word is settled before the request that goes with it leaves the synchronizer, and hold is
# not checked across the clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The layout flow keeps hold across the clocks, because in shift both clocks come from one
# source, so the two trees are balanced against each other and the shift paths between them
# are repaired.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Asynchronous in this mode: the synchronizers absorb any arrival.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # Asynchronous in this mode: the synchronizers absorb any arrival.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
