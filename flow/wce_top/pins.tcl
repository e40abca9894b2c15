set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins of release 1.2
# The 160 MS/s grade is a drop-in for release 1.2, so every signal pin keeps
# the layer, place and size that it had there. The table was written from
# that layout's final DEF, where the pins were placed as follows: on the west
# edge the clock root at mid-height and each position's samples and trigger
# level with its partition; on the east edge the host clock at mid-height with
# the bus and the result stream around it, and the test ports at the south
# end.
source flow/wce_top/pin_table.tcl
foreach pin $pin_table {
  lassign $pin name direction layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pins: no place in the table for [join $unplaced {, }]"
}

# clock roots beside their pins
# the clk_smp, clk_half and clk_qtr muxes, their gates and the divider go to
# clk_smp, and the hclk mux to hclk
proc place_beside { port names } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set east [expr { [$pin xMin] > [$core xMax] / 2 }]
  # The partitions and macros split each row into segments, so the segment
  # nearest the pin's edge is taken, not the first at the pin's height.
  set row_found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] > $pin_y || $pin_y >= [$box yMax] } {
      continue
    }
    if { $row_found eq "" } {
      set row_found $row
    } elseif { $east && [$box xMax] > [[$row_found getBBox] xMax] } {
      set row_found $row
    } elseif { !$east && [$box xMin] < [[$row_found getBBox] xMin] } {
      set row_found $row
    }
  }
  if { $row_found eq "" } {
    error "pins: no row beside $port"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set gap [expr { 4 * $site }]
  puts [format "pins: %s beside %s, in %s from %.1f to %.1f um" $names $port [$row_found getName] \
    [expr { [$box xMin] / 1000.0 }] [expr { [$box xMax] / 1000.0 }]]
  if { $east } {
    set x [expr { [$box xMax] - $gap }]
    set step -1
  } else {
    set x [expr { [$box xMin] + $gap }]
    set step 1
  }
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "pins: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    if { $step < 0 } {
      set x [expr { $x - $width }]
    }
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    if { $step > 0 } {
      set x [expr { $x + $width + $site }]
    } else {
      set x [expr { $x - $site }]
    }
  }
}

set divider {}
foreach inst [$block getInsts] {
  if { [string match {u_clocks.count*} [$inst getName]] } {
    lappend divider [$inst getName]
  }
}
if { [llength $divider] == 0 } {
  error "pins: no divider registers in u_clocks"
}
place_beside clk_smp [list u_clocks.u_smp_mux.u_mux \
  u_clocks.u_half_gate.u_gate u_clocks.u_half_mux.u_mux \
  u_clocks.u_qtr_gate.u_gate u_clocks.u_qtr_mux.u_mux {*}[lsort $divider]]
place_beside hclk [list u_clocks.u_hclk_mux.u_mux]
