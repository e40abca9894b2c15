# clocks
create_clock -name clk_smp -period 6.25 [get_ports clk_smp]
# the top's clock gate passes one clk_smp pulse in two, so clk_half is high
# for half a clk_smp period
create_clock -name clk_half -period 12.5 -waveform {0 3.125} [get_ports clk_half]
create_clock -name test_clk -period 40.0 -add [get_ports clk_smp]
create_clock -name test_clk_half -period 40.0 -add [get_ports clk_half]

set_clock_uncertainty -setup 0.1875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_half]
set_clock_uncertainty -setup 1.2 [get_clocks {test_clk test_clk_half}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# margins between the two clock pins, as in each mode
set_clock_uncertainty -setup 0.725 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -setup 0.5375 -from [get_clocks clk_half] -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.40 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.40 -from [get_clocks clk_half] -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.40 -from [get_clocks test_clk] -to [get_clocks test_clk_half]
set_clock_uncertainty -hold 0.40 -from [get_clocks test_clk_half] -to [get_clocks test_clk]

# the shift clocks come through the same pins and never run with the functional ones
set_clock_groups -physically_exclusive -group {clk_smp clk_half} -group {test_clk test_clk_half}

source constraints/wce_environment.sdc
source constraints/wce_position_ports.sdc

# scan ports
# test_mode and scan_en stay free, so that shift paths are placed and
# repaired together with functional ones
set test_clock [at_mean_arrival test_clk]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$test_clock -max 16.0 $scan_inputs
set_input_delay {*}$test_clock -min 0.0 $scan_inputs
set_output_delay {*}$test_clock -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]
