source /opt/signoff/sdc.tcl

# west edge, clk_smp
# rst_smp_n comes from the front end on clk_smp like the samples, and is timed
# as they are; its synchronizer only adds protection.
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp* rst_smp_n}]
set_input_delay {*}$smp_clock -max 3.2 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs
set_output_delay {*}$smp_clock -max 2.9 [get_ports trig*]
set_output_delay {*}$smp_clock -min 0.0 [get_ports trig*]

# east edge, hclk
# hresetn is released on an hclk edge, so its delay times recovery and
# removal at the bus registers that it clears directly.
set host_clock [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready res_ready}]
set host_outputs [get_ports {hrdata* hreadyout hresp res_valid res_data* res_last}]
set_input_delay {*}$host_clock -max 9.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 8.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs
