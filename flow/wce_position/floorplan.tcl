# die size
# The die is 206 rows (778.68 um) high, so that four partitions stacked with
# channels of 10 rows (37.8 um) stand 216 rows apart. The pitch is then an even
# number of rows, every partition meets the top's rails in the same order, and
# the top is about 3,330 um by 45 + W + 38 + 885 um, near 1.3:1. The core
# width W is that of the 140 MS/s grade, 3,298 sites, which held the cells and
# the three rings at 52.0 % after routing. The 160 MS/s grade keeps the
# outline, so that the top keeps its die and pins, and the report gives the
# utilization that the synthesized netlist predicts in it. The cells are
# counted from the synthesized netlist, each flop at the area of its scan
# twin, and grown by 18 % for the clock tree and repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set growth 1.18
set row_height 3.78
set die_height [expr { 206 * $row_height }]
set margin_x 10.08
set margin_y 11.34

set cell_area 0.0
set scan_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set memory_area [expr { $memory_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
  if { [regexp {^sg13g2_dfrbp} [$master getName]] && $twin ne "NULL" } {
    set scan_area [expr { $scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area }]
  }
}
set placed_area [expr { ($cell_area + $scan_area) * $growth }]

set site_width 0.48
set core_height [expr { $die_height - 2 * $margin_y }]
set core_width [expr { 3298 * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]
set core_area [expr { $core_width * $core_height }]
set predicted [expr { ($placed_area + $memory_area) / $core_area }]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# the die can come out a little wider than asked, so the report reads the
# die and core back
set die [$block getDieArea]
set core [$block getCoreArea]
set sizing [open $::env(REPORTS)/die_size.rpt w]
puts $sizing [format "synthesized cells        %10.0f um2" $cell_area]
puts $sizing [format "scan twins, added        %10.0f um2" $scan_area]
puts $sizing [format "after tree and repair    %10.0f um2 (x %.2f)" $placed_area $growth]
puts $sizing [format "memories                 %10.0f um2" $memory_area]
puts $sizing [format "predicted utilization    %10.1f %%" [expr { $predicted * 100 }]]
puts $sizing [format "core                     %10.2f x %.2f um" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
puts $sizing [format "die                      %10.2f x %.2f um" [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]
close $sizing

source flow/tracks.tcl

# rings in one row along the north edge, west to east in channel order,
# pins on their south edge facing the logic
set rings {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist" } {
    lappend rings $inst
  }
}
set rings [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $rings]
if { [llength $rings] != 3 } {
  error "floorplan: [llength $rings] ring memories, three expected"
}

set ring_width [expr { double([[[lindex $rings 0] getMaster] getWidth]) / $dbu }]
set ring_height [expr { double([[[lindex $rings 0] getMaster] getHeight]) / $dbu }]
set gap [expr { ($core_width - 3 * $ring_width) / 4 }]
set ring_y [expr { $margin_y + $core_height - $ring_height }]
set ring_y [expr { floor($ring_y / 0.005) * 0.005 }]
set index 0
foreach ring $rings {
  set ring_x [expr { $margin_x + $gap + $index * ($ring_width + $gap) }]
  set ring_x [expr { round($ring_x / $site_width) * $site_width }]
  $ring setOrient R0
  $ring setLocation [expr { round($ring_x * $dbu) }] [expr { round($ring_y * $dbu) }]
  $ring setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f R0" [$ring getName] $ring_x $ring_y]
  incr index
}

# the channels between the rings take no cells, and a band below them stays
# free for the pins' wires
set halo_x [expr { ceil($gap / 2) }]
set halo_y 12.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
