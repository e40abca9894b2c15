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

# cut resistances from the technology LEF
# The platform's RC script sets every cut to a tenth of the kit's value, which
# the extraction then uses for the partition's views and the flow's SPEF.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
    set cut 0
  }
}
close $lef
set_dont_use $::env(DONT_USE)
