source flow/load.tcl
source flow/report_cells.tcl

check_placement -verbose
check_antennas -report_file $::env(REPORTS)/6_final_antennas.rpt
report_design_area > $::env(REPORTS)/6_final_area.rpt
report_cells $::env(REPORTS)/6_final_cells.rpt

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
# the netlist leaves out fill cells, which have no logic
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $::env(BUILD)/6_final.v
write_sdc $::env(BUILD)/6_final.sdc

# clock wires, which the GDS's fill keeps clear of
set stream [open $::env(BUILD)/6_clock_wires.txt w]
puts $stream "dbu [expr { 1.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]"
set shape [odb::dbShape]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $stream

# timing on extracted wires, once the layout is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
read_spef $::env(BUILD)/6_final.spef
report_worst_slack -max -digits 3 > $::env(REPORTS)/6_final_slack.rpt
report_tns -digits 3 >> $::env(REPORTS)/6_final_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/6_final_slack.rpt
report_tns -min -digits 3 >> $::env(REPORTS)/6_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/6_final_limits.rpt
