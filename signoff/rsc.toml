include = ["signoff/rsc.limits.toml", "signoff/rsc_power.toml"]
design = "designs/rsc.json"

[vars]
build = "build"

[files]
synth = "$build/rsc/synth/rsc.v"
def = "$build/rsc/final/rsc.def"
gds = "$build/rsc/final/rsc.gds"

# The idle watches bind into the kit's clock-gate cell and the SRAM macros, which sign-off's design
# check counts as reaching inside the design, so they stand in a second bench of the same top.
[[extra_bench]]
top = "rsc_tb"
files = ["tb/rsc_tb_pkg.sv", "tb/rsc_tb_apb.sv", "tb/rsc_tb_pixel_sink.sv", "tb/rsc_tb.sv", "tb/rsc_tb_watch.sv", "tb/rsc_tb_gates_sky130hd.sv"]
plusargs = ["+test=azimuth +cases=tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/rsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/rsc/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/rsc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*.bank.memory/addr0", "*.bank.memory/addr1", "*.bank.memory/wmask0"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the flow repairs to the constraints' 0.75 ns on a run-time copy of the view"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin after the floorplan and stitches eight chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge captures the transfer in the APB setup phase and answers through pready, so the access phase strobe carries no information it needs"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset reaches the APB side only through the bridge's core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_data", "u_bridge.request_address", "u_bridge.request_write"]
reason = "held address, data and direction, stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error flag, stable while the synchronized acknowledge is high"

# power on the workload at 100 MHz, whole run, with the SRAM figures scaled from 80 MHz
[[goal]]
figure = "power_mw"
max = 130

# video threshold faults

[[fault]]
name = "threshold_lower_compare_le"
patch = "tests/faults/threshold_lower_compare_le.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_upper_compare_le"
patch = "tests/faults/threshold_upper_compare_le.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_lower_lane_unmasked"
patch = "tests/faults/threshold_lower_lane_unmasked.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_upper_lane_unmasked"
patch = "tests/faults/threshold_upper_lane_unmasked.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_active_never_loaded"
patch = "tests/faults/threshold_active_never_loaded.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_active_bit7_dropped"
patch = "tests/faults/threshold_active_bit7_dropped.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

[[fault]]
name = "threshold_active_no_reset"
patch = "tests/faults/threshold_active_no_reset.patch"
fails = "bench:run/test=reset_core,threshold_reset_core,seed=3,cases=cases"

[[fault]]
name = "threshold_register_no_reset"
patch = "tests/faults/threshold_register_no_reset.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_write_bit7_dropped"
patch = "tests/faults/threshold_write_bit7_dropped.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_read_bit0_stuck_low"
patch = "tests/faults/threshold_read_bit0_stuck_low.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_pending_no_reset"
patch = "tests/faults/threshold_pending_no_reset.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_pending_never_set"
patch = "tests/faults/threshold_pending_never_set.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_pending_never_clears"
patch = "tests/faults/threshold_pending_never_clears.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_pending_lost_in_activation"
patch = "tests/faults/threshold_pending_lost_in_activation.patch"
fails = "bench:run/test=rim,threshold_cycle,cases=cases"

[[fault]]
name = "threshold_status_bit_stuck_low"
patch = "tests/faults/threshold_status_bit_stuck_low.patch"
fails = "bench:run/test=reset_both,case=reset_core,seed=5,cases=cases"

[[fault]]
name = "threshold_drain_ignores_pending"
patch = "tests/faults/threshold_drain_ignores_pending.patch"
fails = "bench:run/test=scale_change,threshold_change,cases=cases"

[[fault]]
name = "threshold_write_drops_lead_azimuth"
patch = "tests/faults/threshold_write_drops_lead_azimuth.patch"
fails = "bench:run/test=pass_burst,threshold_values,cases=cases"

# sram port clock gates held off

[[fault]]
name = "sram_spoke_port0_gate_off"
patch = "tests/faults/sram_spoke_port0_gate_off.patch"
fails = "bench:run/test=ramp_scales,threshold_scale,cases=cases"

[[fault]]
name = "sram_spoke_port1_gate_off"
patch = "tests/faults/sram_spoke_port1_gate_off.patch"
fails = "bench:run/test=backpressure,seed=2,cases=cases"

[[fault]]
name = "sram_hold_port0_gate_off"
patch = "tests/faults/sram_hold_port0_gate_off.patch"
fails = "bench:run/test=backpressure,seed=2,cases=cases"

[[fault]]
name = "sram_hold_port1_gate_off"
patch = "tests/faults/sram_hold_port1_gate_off.patch"
fails = "bench:run/test=backpressure,seed=2,cases=cases"
