source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# timing on the routed wires before the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/5_eco_before.spef
read_spef $::env(BUILD)/5_eco_before.spef

# constraints again, so that port budgets count from the register nearest
# the mean arrival on the extracted wires, as sign-off reads them
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3 > $::env(REPORTS)/5_eco_before.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/5_eco_before.rpt

# what the layout holds now, to find what the change touches
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set ::eco_nets {}

# the level's own changes, then repair of what is still missed
# The worst slack reads zero when nothing is missed.
if { [file exists flow/$::env(LEVEL)/eco.tcl] } {
  source flow/$::env(LEVEL)/eco.tcl
}
if { [sta::worst_slack_cmd max] < $::env(SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
if { [sta::worst_slack_cmd min] < 0.0 } {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# only new, resized and moved cells are placed again
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend ::eco_nets $net
    }
  }
}
set rerouted 0
foreach net [lsort -unique $::eco_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/5_eco.odb

# timing on the routed wires after the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/5_eco.spef
read_spef $::env(BUILD)/5_eco.spef
report_worst_slack -max -digits 3 > $::env(REPORTS)/5_eco_after.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/5_eco_after.rpt
