set block [ord::get_db_block]
set db [ord::get_db]
set trunk_stages 4
set trunk_cell sg13g2_buf_8

proc pin_center { port } {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a buffer that takes over the loads of a net, at the given place
proc insert_driver { net master name x y } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  return $output
}

# clock port buffers
# Each clock port drives one buffer beside its pin. The nets from there to
# the root muxes and the clock gates keep their cells, so that the tree adds
# its delay only behind the muxes and test_clk reaches all three acquisition
# muxes at once.
set kept {}
foreach port {clk_smp test_clk hclk} {
  lassign [pin_center $port] x y
  set net [[$block findBTerm $port] getNet]
  lappend kept $net [insert_driver $net sg13g2_buf_16 ${port}_port $x $y]
}

# test_clk trunk to the hclk mux
# The trunk runs along the channel between positions 1 and 2 to the hclk mux
# at the east edge, in four stages. The hclk tree is shorter than the
# acquisition trees by more than the trunk takes, and the trunk is trimmed to
# the built trees below, so that in shift mode both kinds of registers see
# test_clk at about the same time.
set mux [$block findInst u_clocks.u_hclk_mux.u_mux]
set mux_input [$mux findITerm A1]
lassign [pin_center test_clk] start_x start_y
lassign [$mux getLocation] end_x end_y
set net [$mux_input getNet]
$mux_input disconnect
for { set stage 0 } { $stage < $trunk_stages } { incr stage } {
  set x [expr { round($start_x + ($end_x - $start_x) * ($stage + 0.5) / $trunk_stages) }]
  set y [expr { round($start_y + ($end_y - $start_y) * ($stage + 0.5) / $trunk_stages) }]
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_cell] test_clk_trunk_${stage}_buffer]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block test_clk_trunk_$stage]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  lappend kept $net
}
$mux_input connect $net

foreach net $kept {
  $net setDoNotTouch true
}
detailed_placement

# trees behind the root muxes
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$::env(CTS_ARGS)

# divider at the root
# The divider's registers move from their leaf to the clk_smp mux output
# beside them, so that the enables of the clock gates start at the root. The
# half phase register and the next register of the scan chain, which sample
# the divider at the leaf latency, then need the hold repair that follows.
set root [[[$block findInst u_clocks.u_smp_mux.u_mux] findITerm X] getNet]
# The registers are listed first, since a leaf buffer left without loads is
# destroyed on the way and the instance list must not change under the loop.
set divider {}
foreach inst [$block getInsts] {
  if { [string match {u_clocks.count*} [$inst getName]] } {
    lappend divider $inst
  }
}
foreach inst $divider {
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  $clock disconnect
  $clock connect $root
  if { [llength [$leaf getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$leaf getITerms] 0] getInst]
    odb::dbNet_destroy $leaf
  }
}
puts "clock tree: [llength $divider] divider registers on [$root getName]"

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chain end registers at the common leaf latency
# The registers that enter and leave the partitions' chains sit beside the
# partitions' east pins, far from every other clk_smp register of the top,
# and the tree reached them through branches up to 0.7 ns later than the
# rest. Each is moved up its own branch to the net whose arrival comes
# nearest the mean of the top's other registers of the three acquisition
# clocks. The west strip's clk_smp registers alone make a late target: in
# shift they came out 0.2 to 0.4 ns after the partitions' registers, which
# the chain ends feed.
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
puts [format "clock tree: chain end target %.3f ns from %d acquisition registers" $target [llength $others]]
foreach inst [$block getInsts] {
  if { ![regexp {^scan_(entry|exit)_[0-9]+$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
  set net [$clock_pin getNet]
  set best $net
  set best_error [expr { abs($arrival - $target) }]
  set driver [driver_of $net]
  set leaf_arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  for { set step 0 } { $step < 16 } { incr step } {
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [[$driver getInst] isDoNotTouch] } {
      break
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if { $driver eq "" || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set estimate [expr { $arrival - $leaf_arrival + [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] }]
    if { abs($estimate - $target) < $best_error && [reach $inst [$driver getInst]] <= [reach_limit [$driver getInst]] } {
      set best $net
      set best_error [expr { abs($estimate - $target) }]
    }
  }
  if { $best ne [$clock_pin getNet] } {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  puts [format "clock tree: %s at %.3f ns, on %s" [$inst getName] $arrival [$best getName]]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if { [regexp {^scan_(entry|exit)_[0-9]+$} [$inst getName]] } {
    puts [format "clock tree: %s now at %.3f ns" [$inst getName] [rise_arrival [get_pins [$inst getName]/CLK]]]
  }
}
unset_case_analysis [get_ports test_mode]

# test_clk trunk trimmed to the acquisition trees
# The hclk tree is shorter than the acquisition trees by an amount that only
# the built trees show, so in shift its registers would see test_clk early.
# Buffers go in at the end of the trunk, beside the hclk mux, one at a time
# while each brings the two means closer.
set host_pins [all_registers -clock hclk -clock_pins]
set acquisition_pins [all_registers -clock {clk_smp clk_half clk_qtr} -clock_pins]
set_case_analysis 1 [get_ports test_mode]
proc trunk_gap {} {
  set host [mean [lmap pin $::host_pins { rise_arrival $pin }]]
  set acquisition [mean [lmap pin $::acquisition_pins { rise_arrival $pin }]]
  return [expr { $acquisition - $host }]
}
set gap [trunk_gap]
puts [format "clock tree: test_clk reaches the hclk registers %.3f ns before the acquisition registers" $gap]
lassign [$mux getLocation] mux_x mux_y
for { set stage 0 } { $stage < 6 } { incr stage } {
  set net [$mux_input getNet]
  $net setDoNotTouch false
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_cell] test_clk_trim_${stage}_buffer]
  set output [odb::dbNet_create $block test_clk_trim_$stage]
  $output setSigType CLOCK
  $mux_input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $mux_input connect $output
  $buffer setLocation [expr { $mux_x - ($stage + 1) * 4000 }] $mux_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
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
  set gap $next
  puts [format "clock tree: trunk stage %d added, gap now %.3f ns" $stage $gap]
}
unset_case_analysis [get_ports test_mode]
detailed_placement
