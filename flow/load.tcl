define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set libraries [string toupper $corner]_LIBS
  foreach library $::env($libraries) {
    read_liberty -corner $corner $library
  }
}

if { [info exists ::env(INPUT_DB)] } {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# what reading the constraints reports is kept for the checks
# Behind the clock tree, port budgets count from the mean register arrival.
if { [info exists ::env(CLOCK_TREE_BUILT)] } {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set ::sdc_messages [sta::redirect_string_end]
puts -nonewline $::sdc_messages
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
