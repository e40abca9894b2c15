# functional clocks
create_clock -name clk_smp -period 6.25 [get_ports clk_smp]
# clk_smp behind the divider's clock gate, one pulse in two, high for half a
# clk_smp period, as the root mux passes it in functional mode
create_generated_clock -name clk_half -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 5} [get_pins u_clocks.u_half_mux.u_mux/X]
# one pulse in four, on its root mux as well
create_generated_clock -name clk_qtr -source [get_ports clk_smp] -master_clock clk_smp -edges {1 2 9} [get_pins u_clocks.u_qtr_mux.u_mux/X]
create_clock -name hclk -period 20.0 [get_ports hclk]

# shift clock
create_clock -name test_clk -period 40.0 [get_ports test_clk]
# test_clk through the two divided roots. The tree builder stops at two
# generated clocks on one pin, so these come only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name test_clk_half -combinational -source [get_ports test_clk] -master_clock test_clk -add [get_pins u_clocks.u_half_mux.u_mux/X]
  create_generated_clock -name test_clk_qtr -combinational -source [get_ports test_clk] -master_clock test_clk -add [get_pins u_clocks.u_qtr_mux.u_mux/X]
}

set_clock_uncertainty -setup 0.1875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_half]
set_clock_uncertainty -setup 0.75 [get_clocks clk_qtr]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the functional clocks and test_clk share the root muxes and never run together
set_clock_groups -physically_exclusive -group [get_clocks {clk_smp clk_half clk_qtr hclk}] -group [get_clocks test_clk*]

source constraints/wce_environment.sdc
source constraints/wce_top_ports.sdc
source constraints/wce_top_crossings.sdc

# scan ports
# test_mode and scan_en stay free, so that shift paths are placed and
# repaired together with functional ones
set test_clock [at_mean_arrival test_clk]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$test_clock -max 16.0 $scan_inputs
set_input_delay {*}$test_clock -min 0.0 $scan_inputs
set_output_delay {*}$test_clock -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]

# the functional mode's budgets of the chain ends as well
# The sign-off modes time the scan ports in func at 40% of the clk_smp or
# hclk period, since the chain ends are functional registers. Without these
# lines the flow saw only the 16 ns of shift, and left a 2.9 mm path from the
# end of chain 9 to scan_out[9] unrepaired.
set_input_delay {*}$smp_clock -max 2.5 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$smp_clock -min 0.0 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$smp_clock -max 2.5 -add_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$smp_clock -min 0.0 -add_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$host_clock -max 8.0 -add_delay [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$host_clock -min 0.0 -add_delay [get_ports {scan_in[10] scan_in[11]}]
set_output_delay {*}$host_clock -max 8.0 -add_delay [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$host_clock -min 0.0 -add_delay [get_ports {scan_out[10] scan_out[11]}]
