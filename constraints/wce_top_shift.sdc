# clock
create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# scan shift
# the scan controls are high throughout shift, and all four root muxes pass test_clk
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/wce_environment.sdc
source /opt/signoff/sdc.tcl

# every port at 40% of the test_clk period
set test_clock [at_mean_arrival test_clk]
set data_inputs [get_ports {smp* rst_smp_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready res_ready test_mode scan_en scan_in*}]
set_input_delay {*}$test_clock -max 16.0 $data_inputs
set_input_delay {*}$test_clock -min 0.0 $data_inputs
set_output_delay {*}$test_clock -max 16.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]

# clk_smp in shift
# It still clocks the divider's two clock gates, whose outputs the root muxes
# do not pass in shift, so it is held to the same budget as a data input.
set_input_delay {*}$test_clock -max 16.0 [get_ports clk_smp]
set_input_delay {*}$test_clock -min 0.0 [get_ports clk_smp]
