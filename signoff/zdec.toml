include = ["signoff/zdec.limits.toml", "signoff/zdec_bumps.toml"]
design = "designs/zdec.json"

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

# Resets in shift and capture drive the registers directly and are timed as data, in half a core cycle.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["capture"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"

# Clock, reset and test pins: the driver alone
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func", "bist", "tap"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its clock"

[power]
workload = "test=workload"
from_ns = "litheavy_from_ns"
to_ns = "litheavy_to_ns"
