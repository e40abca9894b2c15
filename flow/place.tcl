source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# first placement, then the spare islands, the chains, port buffers and
# buffer trees by location, then placement again with them
# Synthesis buffers make way for those of placement. The first placement runs
# without timing, since the enable and reset nets are not buffered yet and
# would draw thousands of registers to their drivers. The ports get their
# buffers once the chains have reached the scan ports.
remove_buffers
global_placement -density $::env(PLACE_DENSITY)
source flow/spares.tcl
source $::env(SCAN_STITCH)
buffer_ports
source flow/buffer_trees.tcl

# the nets between ports and their buffers stay, so that no repair takes a
# port buffer out again
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if { [llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]] } {
    $net setDoNotTouch true
  }
}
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
