source flow/load.tcl

source flow/$::env(LEVEL)/floorplan.tcl
source flow/scan_replace.tcl
if { [file exists flow/$::env(LEVEL)/regions.tcl] } {
  source flow/$::env(LEVEL)/regions.tcl
}
source flow/$::env(LEVEL)/pins.tcl
source flow/$::env(LEVEL)/grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS
report_design_area > $::env(REPORTS)/2_floorplan_area.rpt

write_db $::env(BUILD)/2_floorplan.odb
