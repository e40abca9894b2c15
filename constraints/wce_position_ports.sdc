source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at this block's registers, and the
# top's registers across each port are balanced with them. Outside lie a
# clock-to-output (0.33 ns at the slow corner) or a setup time (0.34 ns), a
# buffer and a short wire (0.25 ns), up to 0.6 ns of skew between the levels
# and 5% of the 4.5 ns insertion delay, about 1.4 ns in all. The clk_smp ports
# get 2.0 ns, the rest leaving the top room for hold buffers. The link and
# status ports, whose top registers lie beyond the channel, and the resets,
# which fan out across the top, get 3.5 ns.

# west edge, clk_smp
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_data* smp_valid half_phase}]
set_input_delay {*}$smp_clock -max 2.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs
set_output_delay {*}$smp_clock -max 2.0 [get_ports trig]
set_output_delay {*}$smp_clock -min 0.0 [get_ports trig]

# resets, released by the top on their own clocks
set half_clock [at_mean_arrival clk_half]
set_input_delay {*}$smp_clock -max 3.5 [get_ports rst_smp_n]
set_input_delay {*}$smp_clock -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$half_clock -max 3.5 [get_ports rst_half_n]
set_input_delay {*}$half_clock -min 0.0 [get_ports rst_half_n]

# east edge, link and status on clk_half
set half_outputs [get_ports {seg_valid seg_data* seg_last sts_* rd_ack rd_err rd_data*}]
set_input_delay {*}$half_clock -max 3.5 [get_ports seg_ready]
set_input_delay {*}$half_clock -min 0.0 [get_ports seg_ready]
set_output_delay {*}$half_clock -max 3.5 $half_outputs
set_output_delay {*}$half_clock -min 0.0 $half_outputs

# east edge, host side
# These inputs come from hclk registers in the top and have no clock here.
# cfg_arm enters a two-stage synchronizer on clk_smp, and the configuration
# bus, which the top changes only while the arm is low, is copied on the
# second clk_smp edge after the synchronizer's output rises. Bounded alike,
# the bus cannot arrive after its own arm. The top adds 3.5 ns, so the whole
# crossing stays within one clk_smp period of 6.25 ns.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports cfg_*]
# rd_addr is set before rd_req rises and is taken only after the request has
# passed its clk_half synchronizer. Each side gets 6.0 ns, so the two stay
# within one clk_half period of 12.5 ns.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rd_req rd_addr*}]
# a synchronizer takes any early arrival, and the address and bus are held
set_false_path -hold -from [get_ports {cfg_* rd_req rd_addr*}]
