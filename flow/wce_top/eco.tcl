proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# arrival of the rising clock edge at a pin, late, at the slow corner
proc rise_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Manhattan distance between two cells, in microns
# A branch point farther than 100 um would reach the register through a long
# wire and slow its clock edge past the 150 ps limit, as a buffer of the
# smallest drive did over 265 um. A buffer of drive 8 or 16 may reach 300 um,
# which the two chain entry registers at the south end need.
proc reach { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
proc reach_limit { driver } {
  if { [regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]] } {
    return 300.0
  }
  return 100.0
}

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# chain end registers on the routed trees
# The tree step placed them by estimated wires. On the extracted ones each is
# moved up its own branch to the net whose arrival comes nearest the mean of
# the top's other registers of the three acquisition clocks.
set_case_analysis 0 [get_ports test_mode]
set others {}
foreach pin [all_registers -clock {clk_smp clk_half clk_qtr} -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {^(scan_entry|scan_exit|u_clocks\.count)} $name] } {
    lappend others [rise_arrival $pin]
  }
}
set target [mean $others]
puts [format "eco: chain end target %.3f ns" $target]
foreach inst [$block getInsts] {
  if { ![regexp {^scan_(entry|exit)_[0-9]+$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [rise_arrival [pin_of $clock_pin]]
  set net [$clock_pin getNet]
  set driver [driver_of $net]
  set leaf_arrival [rise_arrival [pin_of $driver]]
  set best $net
  set best_error [expr { abs($arrival - $target) }]
  for { set step 0 } { $step < 16 } { incr step } {
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [[$driver getInst] isDoNotTouch] } {
      break
    }
    set driver [driver_of [$input getNet]]
    if { $driver eq "" || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set estimate [expr { $arrival - $leaf_arrival + [rise_arrival [pin_of $driver]] }]
    if { abs($estimate - $target) < $best_error && [reach $inst [$driver getInst]] <= [reach_limit [$driver getInst]] } {
      set best [$input getNet]
      set best_error [expr { abs($estimate - $target) }]
    }
  }
  if { $best ne $net } {
    $clock_pin disconnect
    $clock_pin connect $best
    lappend ::eco_nets $net $best
  }
  puts [format "eco: %s at %.3f ns on %s, now on %s, %d steps tried" [$inst getName] $arrival [$net getName] [$best getName] $step]
}
unset_case_analysis [get_ports test_mode]

# test_clk trunk against the routed trees
# In shift the hclk registers should see test_clk at the mean time of the
# acquisition registers. Buffers beside the hclk mux make the trunk longer,
# one at a time while each brings the two means closer.
set host_pins [all_registers -clock hclk -clock_pins]
set acquisition_pins [all_registers -clock {clk_smp clk_half clk_qtr} -clock_pins]
set_case_analysis 1 [get_ports test_mode]
proc trunk_gap {} {
  set host [mean [lmap pin $::host_pins { rise_arrival $pin }]]
  set acquisition [mean [lmap pin $::acquisition_pins { rise_arrival $pin }]]
  return [expr { $acquisition - $host }]
}
set db [ord::get_db]
set mux [$block findInst u_clocks.u_hclk_mux.u_mux]
set mux_input [$mux findITerm A1]
lassign [$mux getLocation] mux_x mux_y
set gap [trunk_gap]
puts [format "eco: test_clk reaches the hclk registers %.3f ns before the acquisition registers" $gap]
for { set stage 0 } { $stage < 6 } { incr stage } {
  set net [$mux_input getNet]
  $net setDoNotTouch false
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] test_clk_eco_${stage}_buffer]
  set output [odb::dbNet_create $block test_clk_eco_$stage]
  $output setSigType CLOCK
  $mux_input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $mux_input connect $output
  $buffer setLocation [expr { $mux_x - ($stage + 1) * 4000 }] $mux_y
  $buffer setPlacementStatus PLACED
  set next [trunk_gap]
  if { abs($next) >= abs($gap) } {
    $mux_input disconnect
    $mux_input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $net setDoNotTouch true
    break
  }
  $net setDoNotTouch true
  $buffer setDoNotTouch true
  $output setDoNotTouch true
  lappend ::eco_nets $net
  set gap $next
  puts [format "eco: trunk buffer %d added, gap now %.3f ns" $stage $gap]
}
unset_case_analysis [get_ports test_mode]
