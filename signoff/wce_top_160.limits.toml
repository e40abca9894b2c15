# Speed grade of 160 MS/s: clk_smp 160 MHz, clk_half 80 MHz, clk_qtr 40 MHz,
# hclk 50 MHz as before, in the outline and with the pins of the 140 MS/s grade
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# acquisition clocks; setup uncertainty 3% of each period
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

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# host clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge: the front end's own timing, in ns as for the 140 MS/s grade
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["trig*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# east edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "res_ready"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "res_valid", "res_data*", "res_last"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload of the testbench: 128 / FIT_LANES clk_qtr cycles a
# segment, with FIT_LANES = 1
[[goal]]
figure = "bench_fit_cycles_per_segment"
max = 128.0

# outline: that of the 140 MS/s grade, four partitions in one column with
# channels of at most 40 um, the east region, and an aspect of about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 8600000.0
