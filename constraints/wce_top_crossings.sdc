# hclk and the acquisition clocks
# Each crossing passes a two-stage synchronizer, a Gray-coded pointer, or data
# held stable under a synchronized flag. Each is bounded by the shorter of its
# two periods: a Gray code's bits then change within one source cycle, a flag
# arrives within one destination cycle, and held data, launched no later than
# its flag, lands before the flag leaves its synchronizer one destination
# cycle later. Clock latency is left out, and hold is not checked, since a
# synchronizer takes any early arrival.

# arm and configuration, 3.5 ns here and 2.5 ns inside the partition, within one clk_smp period
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_position*/cfg_*]
# ring request and address, 6.0 ns here and 6.0 ns inside the partition, within one clk_half period
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_position*/rd_req u_position*/rd_addr*}]
# status and ring reply from the partitions into hclk synchronizers, within one clk_half period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks hclk]
# FIFO write pointer and the acquisition reset into hclk, one hclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks hclk]
# FIFO read pointer and the host reset into clk_qtr, one hclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_qtr]

# synchronizers take any early arrival
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_position*/cfg_* u_position*/rd_req u_position*/rd_addr*}]
# into hclk synchronizers
set_false_path -hold -from [get_clocks {clk_half clk_qtr}] -to [get_clocks hclk]
# into clk_qtr synchronizers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_qtr]
