include = "signoff/rsc_ihp.limits.toml"
design = "designs/rsc_ihp.json"

[vars]
build = "build"

# The reference has no layout. Its netlist is the synthesized one with the buffers that the
# library's limits ask for, as delivered, and the DEF holds that netlist unplaced for the checks
# that read the final netlist from a database.
[files]
synth = "$build/rsc_ihp/reference/rsc.v"
def = "$build/rsc_ihp/reference/rsc.def"

# The idle watches bind into the kit's clock-gate cell and the SRAM macros, which sign-off's design
# check counts as reaching inside the design, so they stand in a second bench of the same top.
[[extra_bench]]
top = "rsc_tb"
files = ["tb/rsc_tb_pkg.sv", "tb/rsc_tb_apb.sv", "tb/rsc_tb_pixel_sink.sv", "tb/rsc_tb.sv", "tb/rsc_tb_watch.sv"]
plusargs = ["+test=azimuth +cases=tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/rsc_ihp.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the RTL ties the scan outputs low and only the sky130hd layout stitches chains, so the reference keeps them constant"

[[allow]]
what = "unread_input"
names = ["scan_en", "scan_in"]
reason = "the reference has no scan chains, which only the sky130hd layout inserts"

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
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset reaches the APB side only through the bridge's core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_data", "u_bridge.request_address", "u_bridge.request_write"]
reason = "held address, data and direction, stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error flag, stable while the synchronized acknowledge is high"
