# the patched sources' function, included by rsc_metal.toml (the block laid out from them) and
# rsc_compact.toml (the compact derivative): the second bench, modes, macros, scan and macro pins,
# crossings, the power goal, and the faults of release 1.5's change and of the window mend

# The idle watches bind into the kit's clock-gate cell and the SRAM macros, which sign-off's design
# check counts as reaching inside the design, so they stand in a second bench of the same top.
[[extra_bench]]
top = "rsc_tb"
files = ["build/rsc_metal/source/tb/rsc_tb_pkg.sv", "build/rsc_metal/source/tb/rsc_tb_apb.sv", "build/rsc_metal/source/tb/rsc_tb_pixel_sink.sv", "build/rsc_metal/source/tb/rsc_tb.sv", "build/rsc_metal/source/tb/rsc_tb_watch.sv", "build/rsc_metal/source/tb/rsc_tb_gates_sky130hd.sv"]
plusargs = ["+test=azimuth +cases=build/rsc_metal/source/tests/cases"]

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

# release 1.5 faults, planted in the patched copy of the RTL

# the writer's refusal without its bank-busy term, so every header's first cycle sets the flag (N1)
[[fault]]
name = "refusal_without_bank_busy"
build = '''sed -i 's/ \& enable \& busy\[bank\];/ \& enable;/' build/rsc_metal/source/rtl/rsc_spoke_writer.sv && grep -q 'spk_header \& ~writing \& enable;' build/rsc_metal/source/rtl/rsc_spoke_writer.sv'''
fails = "bench:run/test=late_spoke,header_paced,cases=cases"

# the refusal without CTRL.enable, so a header held with the enable at 0 sets the flag (N2)
[[fault]]
name = "refusal_without_enable"
build = '''sed -i 's/ \& enable \& busy\[bank\];/ \& busy[bank];/' build/rsc_metal/source/rtl/rsc_spoke_writer.sv && grep -q 'spk_header \& ~writing \& busy\[bank\];' build/rsc_metal/source/rtl/rsc_spoke_writer.sv'''
fails = "bench:run/test=reset_both,header_held,case=reset_core,seed=5,cases=cases"

# the refusal without spk_valid, so spk_header between beats sets the flag
[[fault]]
name = "refusal_without_valid"
build = '''sed -i 's/header_refused <= spk_valid \& spk_header \& /header_refused <= spk_header \& /' build/rsc_metal/source/rtl/rsc_spoke_writer.sv && grep -q 'header_refused <= spk_header \& ~writing' build/rsc_metal/source/rtl/rsc_spoke_writer.sv'''
fails = "bench:run/test=reset_both,header_held,case=reset_core,seed=5,cases=cases"

# the refusal without spk_header, so a stray beat offered while the next bank is walked sets the flag
[[fault]]
name = "refusal_without_header"
build = '''sed -i 's/header_refused <= spk_valid \& spk_header \& /header_refused <= spk_valid \& /' build/rsc_metal/source/rtl/rsc_spoke_writer.sv && grep -q 'header_refused <= spk_valid \& ~writing' build/rsc_metal/source/rtl/rsc_spoke_writer.sv'''
fails = "bench:run/test=late_spoke,header_paced,cases=cases"

# the refusal without its outside-a-spoke term
[[fault]]
name = "refusal_without_writing"
build = '''sed -i 's/spk_header \& ~writing \& enable \& busy/spk_header \& enable \& busy/' build/rsc_metal/source/rtl/rsc_spoke_writer.sv && grep -q 'spk_header \& enable \& busy\[bank\];' build/rsc_metal/source/rtl/rsc_spoke_writer.sv'''
fails = "bench:run/test=reset_apb,header_resets,case=spoke_errors,seed=4,cases=cases"

# a refusal registered in the cycle of a COUNTER_CLEAR is lost (N4)
[[fault]]
name = "held_clear_wins"
build = '''sed -i 's/header_held <= header_refused | (header_held \& ~counter_clear);/header_held <= (header_refused | header_held) \& ~counter_clear;/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q 'header_held <= (header_refused | header_held) \& ~counter_clear;' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=backpressure,held_clear,seed=2,cases=cases"

# COUNTER_CLEAR leaves header_held set
[[fault]]
name = "held_never_cleared"
build = '''sed -i 's/header_held <= header_refused | (header_held \& ~counter_clear);/header_held <= header_refused | header_held;/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q 'header_held <= header_refused | header_held;' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=reset_both,header_held,case=reset_core,seed=5,cases=cases"

# STATUS bit 5 reads 0, as in release 1.4
[[fault]]
name = "held_not_read"
build = '''sed -i 's/read_value\[5\] = header_held;/read_value[5] = 1'"'"'b0;/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q "read_value\[5\] = 1'b0;" build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=reset_both,header_held,case=reset_core,seed=5,cases=cases"

# the core reset leaves header_held as it was
[[fault]]
name = "held_kept_at_core_reset"
build = '''sed -i 's/^      header_held <= 1'"'"'b0;/      header_held <= header_held;/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q '^      header_held <= header_held;' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=scale_change,threshold_change,cases=cases"

# COUNTER_CLEAR leaves SPOKE_ERRORS, as in release 1.4
[[fault]]
name = "spoke_errors_not_counter_cleared"
build = '''sed -i 's/(request_address == ADDRESS_SPOKE_ERRORS) | counter_clear;/(request_address == ADDRESS_SPOKE_ERRORS);/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q '(request_address == ADDRESS_SPOKE_ERRORS);' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=pass_burst,threshold_values,counter_clear,cases=cases"

# COUNTER_CLEAR leaves SHORT_SPOKES, as in release 1.4
[[fault]]
name = "short_spokes_not_counter_cleared"
build = '''sed -i 's/(request_address == ADDRESS_SHORT_SPOKES) | counter_clear;/(request_address == ADDRESS_SHORT_SPOKES);/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q '(request_address == ADDRESS_SHORT_SPOKES);' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=pass_burst,threshold_values,counter_clear,cases=cases"

# a stray beat counted in the cycle of a COUNTER_CLEAR is lost, while its own clear keeps it
[[fault]]
name = "spoke_error_lost_in_counter_clear"
build = '''sed -i 's/spoke_errors <= {15.d0, spoke_error};/spoke_errors <= {15'"'"'d0, spoke_error \& ~counter_clear};/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q 'spoke_error \& ~counter_clear}' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=pass_burst,threshold_values,counter_clear,cases=cases"

# a short spoke counted in the cycle of a COUNTER_CLEAR is lost, while its own clear keeps it
[[fault]]
name = "short_spoke_lost_in_counter_clear"
build = '''sed -i 's/short_spokes <= {15.d0, short_spoke};/short_spokes <= {15'"'"'d0, short_spoke \& ~counter_clear};/' build/rsc_metal/source/rtl/rsc_regs.sv && grep -q 'short_spoke \& ~counter_clear}' build/rsc_metal/source/rtl/rsc_regs.sv'''
fails = "bench:run/test=pass_burst,threshold_values,counter_clear,cases=cases"

# metal revision 0x02, so ID reads release 1.5's value
[[fault]]
name = "revision_02"
build = '''sed -i "s/METAL_REVISION = 8'h03;/METAL_REVISION = 8'h02;/" build/rsc_metal/source/rtl/rsc_revision.sv && grep -q "METAL_REVISION = 8'h02;" build/rsc_metal/source/rtl/rsc_revision.sv'''
fails = "bench:run/test=workload,cases=cases"

# the spoke window of the first walks after a core reset, which the first_spokes case plays: walk 4
# must not read spokes 5 and 6, which complete during it in banks outside its window
[[fault]]
name = "window_without_banks"
build = '''sed -i 's/holds_bank_1\[bank\] \& window_banks\[bank\] \&$/holds_bank_1[bank] \&/' build/rsc_metal/source/rtl/rsc_window.sv && grep -q 'holds_bank_1\[bank\] \&$' build/rsc_metal/source/rtl/rsc_window.sv'''
fails = "bench:run/test=late_spoke,azimuth,case=first_spokes,cases=cases"

# every bank in the window from the first spoke on, as if spoke 7 had come
[[fault]]
name = "window_all_banks"
build = '''sed -i 's/window_banks <= plan_release ?/window_banks <= 1 ?/' build/rsc_metal/source/rtl/rsc_sequencer.sv && grep -q 'window_banks <= 1 ?' build/rsc_metal/source/rtl/rsc_sequencer.sv'''
fails = "bench:run/test=late_spoke,azimuth,case=first_spokes,cases=cases"

# the window one bank short, without spoke k, which the first_spokes case does not read in the
# first walks but the backpressure case does
[[fault]]
name = "window_without_spoke_k"
build = '''sed -i 's/(9.d2 << spoke_bank)/(9'"'"'d1 << spoke_bank)/' build/rsc_metal/source/rtl/rsc_sequencer.sv && grep -q "(9'd1 << spoke_bank)" build/rsc_metal/source/rtl/rsc_sequencer.sv'''
fails = "bench:run/test=backpressure,held_clear,seed=2,cases=cases"
