source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)
estimate_parasitics -placement

# clock trees, by the level's own script where it has one
if { [file exists flow/$::env(LEVEL)/clock_tree.tcl] } {
  source flow/$::env(LEVEL)/clock_tree.tcl
} else {
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$::env(CTS_ARGS)
}
report_cts -out_file $::env(REPORTS)/4_cts_tree.rpt

# constraints again, with port budgets from the built tree
# Port delays read before the tree count from the ideal clock edge. They go
# before the constraints are read again against the mean register arrival.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency [open $::env(REPORTS)/4_cts_latency.rpt w]
foreach corner $::env(CORNERS) {
  with_output_to_variable text { report_clock_latency -include_internal_latency -corner $corner -digits 3 }
  puts $latency "corner $corner\n$text"
  with_output_to_variable text { report_clock_skew -include_internal_latency -corner $corner -digits 3 }
  puts $latency $text
}
close $latency
report_worst_slack -max -digits 3 > $::env(REPORTS)/4_cts_tree_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/4_cts_tree_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/4_cts_tree_slack.rpt

# setup, then hold with margin into the memories
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS)/4_cts_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/4_cts_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/4_cts_slack.rpt
report_tns -min -digits 3 >> $::env(REPORTS)/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/4_cts_limits.rpt
report_cells $::env(REPORTS)/4_cts_cells.rpt

write_db $::env(BUILD)/4_cts.odb
