set block [ord::get_db_block]
set db [ord::get_db]
set delay_cell sg13g2_buf_8

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$::env(CTS_ARGS)

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# clk_smp delayed to the clk_half tree
# The clk_half tree comes out about 0.6 ns deeper than the clk_smp tree, and
# the top balances the two at the registers, so it brings clk_half to this
# block's pin that much earlier. Timed alone with both pins at zero, paths
# from clk_smp into clk_half would then gain the difference in setup and lose
# it in hold, and hold repair would put delay cells on paths that the top
# times with none of that gain. Buffers go in at the clk_smp pin, one at a
# time while each brings the two trees' mean arrivals closer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set smp_pins [all_registers -clock clk_smp -clock_pins]
set half_pins [all_registers -clock clk_half -clock_pins]
proc tree_gap {} {
  set smp [mean [lmap pin $::smp_pins { get_property $pin arrival_max_rise }]]
  set half [mean [lmap pin $::half_pins { get_property $pin arrival_max_rise }]]
  return [expr { $half - $smp }]
}
set gap [tree_gap]
puts [format "clock tree: clk_half reaches its registers %.3f ns after clk_smp" $gap]

set port [$block findBTerm clk_smp]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr { max([$box xMax], [[$block getCoreArea] xMin]) }]
set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
set step [expr { round(4.0 * [$block getDbUnitsPerMicron]) }]
set delay_cells {}
for { set stage 0 } { $stage < 10 } { incr stage } {
  set loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set buffer [odb::dbInst_create $block [$db findMaster $delay_cell] clk_smp_delay_${stage}_buffer]
  set output [odb::dbNet_create $block clk_smp_delay_$stage]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr { $pin_x + ($stage + 1) * $step }] $pin_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set next [tree_gap]
  if { abs($next) >= abs($gap) } {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    break
  }
  lappend delay_cells $buffer $output
  set gap $next
  puts [format "clock tree: clk_smp delay stage %d added, gap now %.3f ns" $stage $gap]
}
foreach object $delay_cells {
  $object setDoNotTouch true
}
estimate_parasitics -placement
detailed_placement
