set block [ord::get_db_block]
set db [ord::get_db]
set trunk_stages 8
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
# at the east edge, in about a nanosecond at the slow corner. The hclk tree is
# about as much shorter than the acquisition trees, so that in shift mode both
# kinds of registers see test_clk at about the same time.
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
set divider 0
foreach inst [$block getInsts] {
  if { [string match {u_clocks.count*} [$inst getName]] } {
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    $clock disconnect
    $clock connect $root
    incr divider
    if { [llength [$leaf getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$leaf getITerms] 0] getInst]
      odb::dbNet_destroy $leaf
    }
  }
}
puts "clock tree: $divider divider registers on [$root getName]"
