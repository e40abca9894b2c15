# clocks
create_clock -name clk_smp -period 6.25 [get_ports clk_smp]
# clk_smp behind the divider's clock gate, one pulse in two, high for half a
# clk_smp period, as the root mux passes it in functional mode
create_generated_clock -name clk_half -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 5} [get_pins u_clocks.u_half_mux.u_mux/X]
# one pulse in four, on its root mux as well
create_generated_clock -name clk_qtr -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 9} [get_pins u_clocks.u_qtr_mux.u_mux/X]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.1875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_half]
set_clock_uncertainty -setup 0.75 [get_clocks clk_qtr]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_half clk_qtr hclk}]

# functional mode
# scan is off in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/wce_environment.sdc
source constraints/wce_top_ports.sdc
source constraints/wce_top_crossings.sdc

# scan ports
# Once stitched, chains 0 to 9 begin and end at acquisition registers and
# chains 10 and 11 at hclk registers, and the timer checks their scan inputs
# whatever scan_en holds. The chain ends are timed on those clocks, at 40% of
# their periods.
set acquisition_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set acquisition_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$smp_clock -max 2.5 $acquisition_scan_in
set_input_delay {*}$smp_clock -min 0.0 $acquisition_scan_in
set_output_delay {*}$smp_clock -max 2.5 $acquisition_scan_out
set_output_delay {*}$smp_clock -min 0.0 $acquisition_scan_out

set host_scan_in [get_ports {scan_in[10] scan_in[11]}]
set host_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$host_clock -max 8.0 $host_scan_in
set_input_delay {*}$host_clock -min 0.0 $host_scan_in
set_output_delay {*}$host_clock -max 8.0 $host_scan_out
set_output_delay {*}$host_clock -min 0.0 $host_scan_out
