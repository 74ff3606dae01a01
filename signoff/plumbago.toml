include = "signoff/plumbago.limits.toml"
design = "designs/plumbago.json"
patience = 3

[files]
synth = "build/plumbago/1_synth.v"
def = "build/plumbago/7_final.def"
gds = "build/plumbago/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/plumbago/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/plumbago/shift.sdc"]

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/7_final.gds"
lib = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is sampled on its own clock for assertion and release by a two-stage synchronizer"

# Budgets of the ports that the specification leaves to the design
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["axil_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.952]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
