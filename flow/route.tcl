source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# the level's own antenna cells, where it has them
if { [file exists flow/$::env(LEVEL)/antennas.tcl] } {
  source flow/$::env(LEVEL)/antennas.tcl
}

# global route
# Metal2 keeps most of its room for the way into the cells' pins, which
# shortens detailed routing several times over a flat adjustment.
foreach { layers adjustment } $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/5_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $::env(REPORTS)/5_global_route_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/5_global_route_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/5_global_route_slack.rpt
report_tns -min -digits 3 >> $::env(REPORTS)/5_global_route_slack.rpt

# repair on the global routes
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.rpt

# detailed route
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne "" } {
  source $::env(ROUTED_REPAIR)
}

# fill without decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(BUILD)/5_route.odb

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/5_route.spef
read_spef $::env(BUILD)/5_route.spef
report_worst_slack -max -digits 3 > $::env(REPORTS)/5_route_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/5_route_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/5_route_slack.rpt
report_tns -min -digits 3 >> $::env(REPORTS)/5_route_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/5_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/5_route_limits.rpt
report_cells $::env(REPORTS)/5_route_cells.rpt
