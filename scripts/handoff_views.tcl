source flow/load.tcl

set out $::env(HANDOFF_DIR)
set top $::env(TOP)

# netlists, without fill cells, which have no logic
if { [info exists ::env(HANDOFF_NETLISTS)] } {
  set fill [get_lib_cells $::env(FILL_CELLS)]
  write_verilog -remove_cells $fill $out/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/${top}_pg.v
}

if { [info exists ::env(HANDOFF_ABSTRACT)] } {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# parasitics and timing model of this corner
if { [info exists ::env(VIEW_NAME)] } {
  set library ${top}_$::env(VIEW_NAME)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$library.spef
  read_spef $out/$library.spef
  write_timing_model -corner $::env(VIEW_CORNER) -library_name $library $out/$library.lib
}
