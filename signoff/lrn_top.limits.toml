kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["bank*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ld_*", "lane_*", "ret_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_wavefront_rate_pct"
min = 99.0

[[goal]]
figure = "bench_latency_cycles"
max = 5

# Outline at RTL freeze: two rows of four tiles, channels of at most 10 um, the spine, the west and east regions
[[goal]]
figure = "die_area_um2"
max = 78400
