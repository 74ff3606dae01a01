# Revision B0 of the lane: the lane laid out again with spare cells, with
# the lane's limits
include = "signoff/lane.limits.toml"
design = "designs/lane_b0.json"
patience = 3

[files]
synth = "build/lane_b0/1_synth.v"
def = "build/lane_b0/7_final.def"
gds = "build/lane_b0/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane_b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane_b0/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Lane port budgets: 250 ps inside the lane each way, the rest of the period for the spine
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.702]
output_ns = [0.0, 0.702]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "declared so that the lane's LEF and RTL agree with the top's scan ports; the lane has no clock mux or test logic that reads it"
