include = ["signoff/rsc_metal.limits.toml", "signoff/rsc_power.toml"]
design = "designs/rsc_metal.json"

[vars]
build = "build"

[files]
synth = "$build/rsc_metal/synth/rsc.v"
def = "$build/rsc_metal/final/rsc.def"
gds = "$build/rsc_metal/final/rsc.gds"

# The change is made in metal alone on the routed block: spare cells and tie outputs are
# reconnected and the changed nets routed on met1 to met3. Met4 and via3, met5 and via4, their
# fill, the rails and straps (special nets), every cell and filler, the pins and the outline stay
# as they are.
[frozen]
start = "$build/rsc/final/rsc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["met4", "via3", "met5", "via4"]
reason = "a metal-only change reconnects spares and routes on met1 to met3, so the masks of met4 and above are those of release 1.4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
