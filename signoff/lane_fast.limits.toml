# Faster speed grade of the lane: 1.15 GHz at SS (869 ps), same outline
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The macro powers of the specification, scaled from 1.05 GHz to 1.15 GHz
[power.macro_mw]
fakeram_256x128 = 3.29
fakeram_256x64 = 1.97
fakeregfile_128x64 = 1.53
fakeregfile_64x64 = 0.99

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 22600
