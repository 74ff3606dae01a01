# Eight-lane derivative: the frozen top RTL at eight lanes (the define
# PLUMBAGO_LANES), laid out with spare cells as revision B0, around eight
# revision B0 lanes, with the base's outline and limits
include = "signoff/plumbago.limits.toml"
design = "designs/plumbago8.json"
patience = 3

[files]
synth = "build/plumbago8/1_synth.v"
def = "build/plumbago8/7_final.def"
gds = "build/plumbago8/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/plumbago8/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/plumbago8/shift.sdc"]

[[macro]]
name = "lane"
lef = "build/lane_b0/views/lane.lef"
gds = "build/lane_b0/7_final.gds"
lib = { slow = "build/lane_b0/views/lane_ss.lib", typical = "build/lane_b0/views/lane_tt.lib", fast = "build/lane_b0/views/lane_ff.lib" }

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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register bus response is OKAY, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word-aligned, so address bits 1:0 are not decoded, and the only writable registers use data bits 5:0 in byte lane 0"
