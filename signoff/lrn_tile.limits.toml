kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: a 1.6:1 rectangle at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 5120
