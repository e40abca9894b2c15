# clocks
# The top brings test_clk to the two clock pins through its clk_smp and
# clk_half root muxes, on the same separate branches as in functional mode.
# Each pin gets a clock of its own, so that paths between the two keep the
# 0.35 ns of hold margin that functional mode gives them; on one clock the
# margin would fall on every path, and some 7,000 more endpoints would need
# hold buffers.
create_clock -name test_clk -period 40.0 [get_ports clk_smp]
create_clock -name test_clk_half -period 40.0 [get_ports clk_half]

set_clock_uncertainty -setup 1.2 [get_clocks {test_clk test_clk_half}]
set_clock_uncertainty -hold 0.05 [get_clocks {test_clk test_clk_half}]
set_clock_uncertainty -hold 0.40 -from [get_clocks test_clk] -to [get_clocks test_clk_half]
set_clock_uncertainty -hold 0.40 -from [get_clocks test_clk_half] -to [get_clocks test_clk]

# scan shift
# the scan controls are high throughout shift
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/wce_environment.sdc
source /opt/signoff/sdc.tcl

# every port at 40% of the test_clk period, on the clock of its side
set test_clock [at_mean_arrival test_clk]
set test_half_clock [at_mean_arrival test_clk_half]
set half_inputs [get_ports {rst_half_n seg_ready}]
set half_outputs [get_ports {seg_valid seg_data* seg_last sts_* rd_ack rd_err rd_data*}]
set other_inputs [get_ports {rst_smp_n half_phase smp_data* smp_valid cfg_* rd_req rd_addr* test_mode scan_en scan_in*}]
set other_outputs [get_ports {trig scan_out*}]
set_input_delay {*}$test_clock -max 16.0 $other_inputs
set_input_delay {*}$test_clock -min 0.0 $other_inputs
set_output_delay {*}$test_clock -max 16.0 $other_outputs
set_output_delay {*}$test_clock -min 0.0 $other_outputs
set_input_delay {*}$test_half_clock -max 16.0 $half_inputs
set_input_delay {*}$test_half_clock -min 0.0 $half_inputs
set_output_delay {*}$test_half_clock -max 16.0 $half_outputs
set_output_delay {*}$test_half_clock -min 0.0 $half_outputs
