# clocks
create_clock -name clk_smp -period 6.25 [get_ports clk_smp]
# the top's clock gate passes one clk_smp pulse in two, so clk_half is high
# for half a clk_smp period
create_clock -name clk_half -period 12.5 -waveform {0 3.125} [get_ports clk_half]

set_clock_uncertainty -setup 0.1875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_half}]

# margin between clk_smp and clk_half
# The top divides clk_half from clk_smp at its root and brings both to these
# pins on separate branches of up to 2.5 ns, which this block does not see.
# Paths between the two clocks keep 0.35 ns more on each check: the top's
# share of the skew at the pins (0.2 ns) and 5% variation on 2.5 ns.
set_clock_uncertainty -setup 0.725 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -setup 0.5375 -from [get_clocks clk_half] -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.40 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.40 -from [get_clocks clk_half] -to [get_clocks clk_smp]

# functional mode
# scan is off in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/wce_environment.sdc
source constraints/wce_position_ports.sdc

# scan ports
# Once stitched, the chains join flip-flops that run on the functional clocks,
# and the timer checks their scan inputs whatever scan_en holds. The chain
# ends are timed on clk_smp, at 40% of its period.
set_input_delay {*}$smp_clock -max 2.5 [get_ports scan_in*]
set_input_delay {*}$smp_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$smp_clock -max 2.5 [get_ports scan_out*]
set_output_delay {*}$smp_clock -min 0.0 [get_ports scan_out*]
