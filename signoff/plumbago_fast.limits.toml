# Faster speed grade of the top: 1.15 GHz at SS (869 ps), same outline;
# the stream budgets outside the block stay in picoseconds
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.738
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "lane_block_bytes_per_kcycle"
value = "bench_block_bytes_per_kcycle / bench_lanes"
min = 312.5

[[goal]]
figure = "die_area_um2"
max = 206000
