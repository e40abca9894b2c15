set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# die size
# the partitions stand in one column between the west strip and the east
# region, so the height of their view sets the height of the die
set position [$db findMaster wce_position]
set position_width [microns [$position getWidth]]
set position_height [microns [$position getHeight]]
set west_strip 45.0
set channel 40.0
set east_width 885.0
set end_space 45.0

set position_x [expr { $margin_x + round(($west_strip - $margin_x) / $site_width) * $site_width }]
# the pitch is a whole number of rows with the channel at most 40 um, and
# with the partition's 206 rows it comes to 216, an even number, so that
# every partition meets the rails in the same order
set position_pitch [expr { floor(($position_height + $channel) / $row_height) * $row_height }]
set position_y [expr { $margin_y + round(($end_space - $margin_y) / $row_height) * $row_height }]
set east_x [expr { $position_x + $position_width + $channel }]

set die_width [expr { $east_x + $east_width }]
set die_height [expr { $position_y + 3 * $position_pitch + $position_height + $end_space }]
set core_width [expr { floor(($die_width - 2 * $margin_x) / $site_width) * $site_width }]
set core_height [expr { floor(($die_height - 2 * $margin_y) / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
source flow/tracks.tcl

# partitions, position 0 at the north
for { set index 0 } { $index < 4 } { incr index } {
  set y [expr { $position_y + (3 - $index) * $position_pitch }]
  place_macro -macro_name u_position$index -location [list $position_x $y] -orientation R0 -exact
}

# segment banks level with their partitions
# They stand upright in a column along the east edge, pins facing west to the
# logic, so that no memory lies across the east region. A bank lying flat
# leaves only TopMetal1 and two narrow gaps to the wires that pass it from
# north to south, and global routing overflows there. A strip of 20 um east
# of the column takes the host ports' wires to the gaps between the banks.
set bank [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [microns [$bank getHeight]]
set bank_x [expr { $margin_x + floor(($core_width - $bank_width - 20.0) / $site_width) * $site_width }]
for { set index 0 } { $index < 4 } { incr index } {
  set y [expr { $position_y + (3 - $index) * $position_pitch }]
  place_macro -macro_name u_bank$index.u_mem -location [list $bank_x $y] -orientation R270 -exact
}

# result memory
# Upright at mid-height, pins facing west to the formatter, the stream and
# the host logic. A channel of 110 um behind it takes the wires of the bank
# pins that it faces.
set fifo [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_width [microns [$fifo getHeight]]
set fifo_height [microns [$fifo getWidth]]
set fifo_x [expr { $margin_x + floor(($bank_x - 110.0 - $fifo_width - $margin_x) / $site_width) * $site_width }]
set fifo_y [expr { floor(($die_height - $fifo_height) / 2 / 0.005) * 0.005 }]
place_macro -macro_name u_result_ram.u_mem -location [list $fifo_x $fifo_y] -orientation R270 -exact

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] [$inst getOrient]]
  }
}

# rows stay clear of every block by a halo, and the channels between the
# partitions keep a few rows for the clock branch and the test_clk trunk
cut_rows -halo_width_x 5.0 -halo_width_y 10.0

# row pieces beside the bank column are too short to meet a TopMetal1 strap
# and can leave their rails off the grid, so they go and the strip carries
# wires only
set short_rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] getDX] < round(20.0 * $dbu) } {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "floorplan: $short_rows row pieces shorter than 20 um removed"

# a strip beside the partitions' east pins stays free of cells
# Each partition has some 270 pins on its east edge, and the configuration
# bus runs north and south along them. Cells right against the edge took the
# vertical tracks that these wires need.
set strip_x [expr { round(($position_x + $position_width) * $dbu) }]
set core [$block getCoreArea]
odb::dbBlockage_create $block $strip_x [$core yMin] [expr { $strip_x + round(20.0 * $dbu) }] [$core yMax]

# the channels between the partitions take no logic
# Cells that the placer puts there, near the partitions' east corners, draw
# their wires into the channel, whose 37.8 um leave about 120 horizontal
# tracks. A soft blockage keeps the placer out of the middle channel and
# leaves its rows to the clock branch, the test_clk trunk and repair buffers.
# The other two channels and the rows below and above the partition column
# carry wires only, so that every cell of the top stays near a spare island.
for { set index 0 } { $index < 3 } { incr index } {
  set y_low [expr { round(($position_y + $index * $position_pitch + $position_height) * $dbu) }]
  set y_high [expr { round(($position_y + ($index + 1) * $position_pitch) * $dbu) }]
  set channel_blockage [odb::dbBlockage_create $block [$core xMin] $y_low $strip_x $y_high]
  if { $index == 1 } {
    $channel_blockage setSoft
  }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_x [expr { round($position_y * $dbu) }]
odb::dbBlockage_create $block [$core xMin] [expr { round(($position_y + 3 * $position_pitch + $position_height) * $dbu) }] $strip_x [$core yMax]
