source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal Metal2-Metal5

# first placement, then the chains by location, then placement again with them
global_placement -density $::env(PLACE_DENSITY) {*}$::env(PLACE_TIMING)
source flow/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY) {*}$::env(PLACE_TIMING)

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS)/3_global_place_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/3_global_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/3_global_place_paths.rpt
write_db $::env(BUILD)/3_global_place.odb

repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS)/3_place_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/3_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/3_place_limits.rpt
report_design_area > $::env(REPORTS)/3_place_area.rpt
report_cells $::env(REPORTS)/3_place_cells.rpt

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v
