# Speed grade of 160 MS/s: clk_smp 160 MHz, clk_half 80 MHz, in the
# outline of the 140 MS/s grade
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# acquisition clocks at the partition's pins; setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline: that of the 140 MS/s grade, a rectangle at 53% utilization of
# cells and memories
[[goal]]
figure = "die_area_um2"
max = 1260000.0
