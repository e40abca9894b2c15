set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { double([$die yMax]) / $dbu / 2 }]

proc ports { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# west edge
# the clock root sits at mid-height, and each position's samples and trigger
# lie level with its partition
set_io_pin_constraint -pin_names [ports {clk_smp test_clk rst_smp_n}] -group -order \
  -region left:[expr { $middle - 10 }]-[expr { $middle + 10 }]
for { set index 0 } { $index < 4 } { incr index } {
  set partition [$block findInst u_position$index]
  set box [$partition getBBox]
  set low [expr { double([$box yMin]) / $dbu + 20 }]
  set high [expr { double([$box yMax]) / $dbu - 20 }]
  set_io_pin_constraint -pin_names [ports [list smp${index}_* "trig\\\[$index\\\]"]] -region left:$low-$high
}

# east edge
# the host clock sits at mid-height with the bus and the result stream around
# it, and the test ports lie at the south end
set_io_pin_constraint -pin_names [ports {hclk hresetn}] -group -order \
  -region right:[expr { $middle - 10 }]-[expr { $middle + 10 }]
set_io_pin_constraint -pin_names [ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp res_*}] \
  -region right:[expr { $middle - 300 }]-[expr { $middle + 40 }]
set_io_pin_constraint -pin_names [ports {test_mode scan_*}] -region right:30-300

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# clock roots beside their pins
# the clk_smp, clk_half and clk_qtr muxes, their gates and the divider go to
# clk_smp, and the hclk mux to hclk
proc place_beside { port names } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set row_found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $pin_y && $pin_y < [$box yMax] } {
      set row_found $row
      break
    }
  }
  if { $row_found eq "" } {
    error "pins: no row beside $port"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set gap [expr { 4 * $site }]
  if { [$pin xMin] > [$core xMax] / 2 } {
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
