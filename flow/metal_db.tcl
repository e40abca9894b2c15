read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/6_metal.def
source $::env(METAL_ROUTE_COMMANDS)

# the spliced wires among the held ones, against the technology's rules
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
check_routing $::env(REPORTS)/metal_drc.rpt
set stream [open $::env(REPORTS)/metal_drc.rpt]
set drc [string trim [read $stream]]
close $stream
if { $drc ne "" } {
  error "metal_db: routing violations in $::env(BUILD)/6_metal.def, see $::env(REPORTS)/metal_drc.rpt"
}
set faults [check_wiring]
if { $faults > 0 } {
  error "metal_db: $faults wiring faults in $::env(BUILD)/6_metal.def"
}

write_db $::env(BUILD)/6_metal.odb
