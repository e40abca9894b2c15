# hold buffers that routing made unnecessary
# Hold repair runs at the tree step on estimated wires. On the routed wires
# some of its delay cells leave far more hold than the margin, and on paths
# from clk_smp into clk_half they take setup that the top's flat timing
# needs, since the top's two trees to the partition's clock pins vary apart.
# A delay cell on a path with less setup slack than setup_limit goes when the
# hold slack through it, less its own delay at the fast corner, stays above
# the hold margin; one at a time, worst setup first.
set setup_limit 1.0
set margin [expr { $::env(HOLD_MARGIN) + 0.05 }]
set block [ord::get_db_block]

proc pin_arrival { pin kind } {
  return [get_property [get_pins $pin] arrival_min_$kind]
}

set candidates {}
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]] } {
    continue
  }
  set setup [get_property [get_pins [$inst getName]/X] slack_max]
  if { $setup < $setup_limit } {
    lappend candidates [list [$inst getName] $setup]
  }
}

set removed 0
set touched {}
foreach candidate [lsort -real -index 1 $candidates] {
  set name [lindex $candidate 0]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set hold [get_property [get_pins $name/X] slack_min]
  set delay 0.0
  foreach kind { rise fall } {
    set delay [expr { max($delay, [pin_arrival $name/X $kind] - [pin_arrival $name/A $kind]) }]
  }
  if { $hold - $delay < $margin } {
    continue
  }
  set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
  remove_buffers $name
  lappend touched {*}$nets
  incr removed
}
# a net that a later removal took away is left out
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if { $net ne "NULL" } {
    lappend ::eco_nets $net
  }
}
puts "eco: $removed of [llength $candidates] hold buffers on paths under $setup_limit ns of setup slack removed"
