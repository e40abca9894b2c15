source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)
estimate_parasitics -placement

# hold in a mode of its own, on paths that the flow constraints leave out
# or time apart from sign-off
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set mode [file rootname [file tail $::env(SDC)]]
report_worst_slack -min -digits 3 > $::env(REPORTS)/4_cts_$mode.rpt
report_tns -min -digits 3 >> $::env(REPORTS)/4_cts_$mode.rpt
report_worst_slack -max -digits 3 >> $::env(REPORTS)/4_cts_$mode.rpt
report_cells $::env(REPORTS)/4_cts_${mode}_cells.rpt

write_db $::env(OUTPUT_DB)
