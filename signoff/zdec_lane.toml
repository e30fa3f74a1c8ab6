include = "signoff/zdec_lane.limits.toml"
design = "designs/zdec_lane.json"

[files]
synth = "build/zdec_lane/synth/synth.v"
def = "build/zdec_lane/final/zdec_lane.def"
gds = "build/zdec_lane/final/zdec_lane.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/zdec_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zdec_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zdec_lane/bist.sdc"]

# Lane port budgets: each side of the lane edge keeps 60% of the cycle; the scan outputs leave from lockup
# latches on the falling edge and keep 60% of the half cycle. In shift the same shares of the 10 ns cycle apply.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_out_*"]
reason = "lockup latches at the lane's scan outputs, so that a chain that leaves the partition holds its bit for half a cycle"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane port list keeps test_mode for the top's test modes; the lane's reset comes registered from the top and needs no bypass"
