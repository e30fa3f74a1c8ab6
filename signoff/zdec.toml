include = ["signoff/zdec.limits.toml", "signoff/zdec_bumps.toml"]
design = "designs/zdec.json"

# The routing check takes up to 26 minutes a strip on the top, close to its stock 30-minute time-out.
patience = 3

[files]
synth = "build/zdec/netlist/synth.v"
def = "build/zdec/final/zdec.def"
gds = "build/zdec/final/zdec.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "zdec_lane"
lef = "build/zdec_lane/views/zdec_lane.lef"
gds = "build/zdec_lane/final/zdec_lane.gds"
lib = { slow = "build/zdec_lane/views/zdec_lane_slow.lib", typical = "build/zdec_lane/views/zdec_lane_typical.lib", fast = "build/zdec_lane/views/zdec_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/zdec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zdec/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zdec/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/zdec/tap.sdc"]

# Scan ports: in shift they follow the 10 ns shift cycle; elsewhere they carry no function and keep the page
# output's budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports outside shift: they carry no function there and keep the page output's budget, the outputs
# counted from the falling edge on which their lockup latches open.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift and capture: the stream, register and TAP ports keep their functional budgets, because the tester
# drives them from the same pins.
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Resets in shift drive the registers directly and are timed as data, in half a shift cycle. Capture holds
# them inactive by case analysis, so they have no budget there.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

# Clock, reset and test pins: the driver alone
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "BUFx2_ASAP7_75t_R"

# Lockup latches, on every chain's clock change and scan output and where lane chains join in a pocket
[[allow]]
what = "latch"
names = ["scan_lockup_*", "g_lane[*].g_present.u_lane_stage.g_scan_join.g_chain[*].scan_lockup.u_latch"]
reason = "lockup latches of the scan chains, those of the top's own chains added by the scan stitching and those that join the lane chains in each pocket instantiated in the RTL; they matter only in shift, and every chain is flushed by the project's scan shift simulation"

# AXI4-Lite inputs that the register block does not use
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot",
  "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; the slave grants every access whatever its protection; the only writable field, the lane enable mask, is bits 5 to 0 of CONTROL, in the first byte lane"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]"]
stage = "layout"
reason = "the top's own four chains and their lockup latches are stitched after global placement; the joined lane chains on ports 0 to 23 are in the RTL"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func", "bist", "tap"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status", "u_tap.bist_request"]
reason = "BIST status into tck and the BIST start request into clk, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_lane_mask", "u_tap.bist_request", "u_tap.ir", "u_tap.state", "u_tap.tdo"]
reason = "trst_n clears the TAP controller, instruction register and BIST request asynchronously, with tck stopped if need be, and is released while tms is high or tck is stopped"

[[crossing]]
scheme = "static"
from = ["u_tap.bist_lane_mask"]
to = ["u_mbist.session_mask"]
reason = "quasi-static lane mask, sampled only when a BIST session begins, at least two core edges after the TAP update that raised the request, on a path bounded to one core period"

[power]
workload = "test=workload"
from_ns = "litheavy_from_ns"
to_ns = "litheavy_to_ns"
