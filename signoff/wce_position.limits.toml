kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# acquisition clocks at the partition's pins
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2142]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 14.286
uncertainty_ns = [0.05, 0.4285]

# scan shift
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline: a rectangle at 53% utilization of cells and memories
[[goal]]
figure = "die_area_um2"
max = 1260000.0
