# core clock
# The SRAM read data follows the falling edge of clk and is captured on the next rising edge.
# This half-cycle path is timed as it stands, with no exception.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
# The tester drives both clocks from one source in shift, so paths between them, the lockup
# latches where a chain changes clock among them, are timed as ordinary paths.
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.375 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift: every scan flop loads its scan input, the clock gates are forced open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# functional ports
# While the chains shift, the tester holds the functional pins still, so they are bounded like
# asynchronous pins, to one period, and their hold is not checked.
set functional_inputs [get_ports {spk_valid spk_header spk_data[*] pix_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {spk_ready pix_valid pix_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay 50.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 50.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# scan ports, a fifth of the shift period on each side
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
# With the synchronizers bypassed both resets reach every register, but the tester holds them
# still while it shifts, so a release only has to settle within one period. Hold is not checked
# for the same reason.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
