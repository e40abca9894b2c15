read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# global routing of the placed layout with the flow's layers and adjustments
source flow/tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach { layers adjustment } $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose

# congestion over the cells, without wires and supplies
# The heat map is drawn only in a running GUI, so this script runs with -gui
# under a virtual display and ends with exit.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
exit
