source flow/load.tcl

set views $::env(BUILD)/views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(TOP)_$::env(VIEW_NAME).spef
read_spef $views/$::env(TOP)_$::env(VIEW_NAME).spef

set library $::env(TOP)_$::env(VIEW_NAME)
write_timing_model -corner $::env(VIEW_CORNER) -library_name $library $views/$library.lib

if { $::env(VIEW_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
