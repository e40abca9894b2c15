set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_per_chain 8

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the clock mux that a register's clock comes from, through clock gates and
# buffers
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set step 0 } { $step < 32 } { incr step } {
    if { $net eq "NULL" } {
      break
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set source [$driver getInst]
    if { [regexp {^u_clocks\.u_(smp|half|qtr|hclk)_mux\.u_mux$} [$source getName] -> root] } {
      return $root
    }
    set input [$source findITerm CLK]
    if { $input eq "NULL" } {
      set input [$source findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock root found for [$inst getName]"
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [regsub -all {[\[\]]} $name _]]
    $bterm connect $net
  }
  return $net
}

# an input pin leaves its tie net, and a tie cell left without loads goes
proc release { iterm } {
  set net [$iterm getNet]
  $iterm disconnect
  if { $net eq "NULL" } {
    return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# a scan output leaves its tie cell for the chain's last output
proc drive_port { name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set tied [$bterm getNet]
  $bterm disconnect
  if { $tied ne "NULL" } {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if { [[$driver getMaster] getName] eq "sg13g2_tielo" && [llength [[[$driver findITerm L_LO] getNet] getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $net
}

# registers by clock root
set acquisition {}
set host {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [clock_root $inst] eq "hclk" } {
    lappend host [list $inst $x $y]
  } else {
    lappend acquisition [list $inst $x $y]
  }
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report "chain index instance x_um y_um"

# partition chains
# chain 2P+C runs through chain C of position P, entered and left through a
# register of the top on the clk_smp root beside the partition's scan pins,
# just past the 20 um strip that the floorplan keeps free of cells
set strip [expr { 21 * $dbu }]
set clock [[[$block findInst u_clocks.u_smp_mux.u_mux] findITerm X] getNet]
proc end_register { name clock input location } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $high
  [$inst findITerm RESET_B] connect $high
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $input
  set output [odb::dbNet_create $block ${name}_q]
  [$inst findITerm Q] connect $output
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $inst
}

# a partition's end registers and their ties stay beside its scan pins, in a
# region just past the strip
proc keep_beside { name insts } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_values {}
  set y_values {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend x_values $x
    lappend y_values $y
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [tcl::mathfunc::min {*}$x_values] [expr { [tcl::mathfunc::min {*}$y_values] - 10 * $dbu }] \
    [expr { [tcl::mathfunc::max {*}$x_values] + 20 * $dbu }] [expr { [tcl::mathfunc::max {*}$y_values] + 10 * $dbu }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    $group addInst [$block findInst [$inst getName]_tie]
  }
}

for { set position 0 } { $position < 4 } { incr position } {
  set partition [$block findInst u_position$position]
  set ends {}
  for { set chain 0 } { $chain < 2 } { incr chain } {
    set index [expr { 2 * $position + $chain }]
    set partition_in [$partition findITerm "scan_in\[$chain\]"]
    set partition_out [$partition findITerm "scan_out\[$chain\]"]
    set box [$partition_in getBBox]
    set location [list [expr { [$box xMax] + $strip }] [$box yMin]]

    set entry [end_register scan_entry_$index $clock [port_net "scan_in\[$index\]"] $location]
    release $partition_in
    $partition_in connect [[$entry findITerm Q] getNet]

    set chain_out [$partition_out getNet]
    if { $chain_out eq "NULL" } {
      set chain_out [odb::dbNet_create $block u_position${position}_scan_out_$chain]
      $partition_out connect $chain_out
    }
    set box [$partition_out getBBox]
    set location [list [expr { [$box xMax] + $strip }] [$box yMin]]
    set exit [end_register scan_exit_$index $clock $chain_out $location]
    drive_port "scan_out\[$index\]" [[$exit findITerm Q] getNet]

    puts $report "$index 0 scan_entry_$index"
    puts $report "$index 1 u_position$position/scan_in\[$chain\]"
    puts $report "$index 2 scan_exit_$index"
    lappend ends $entry $exit
  }
  keep_beside u_position${position}_scan_ends $ends
}

# top chains by location
# chains 8 and 9 take the acquisition registers, 10 and 11 the hclk ones. Each
# set is split into a south and a north half, and each half is walked in rows
# of equal count that turn at the west edge, so that both ends of a chain lie
# near the scan pins on the east edge.
proc first_stage { inst } {
  return [string match {*.stage1*} [$inst getName]]
}

proc stitch { flops first_chain chains rows report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  if { $count < $chains * $rows } {
    error "scan: only $count scan flops for chains from $first_chain"
  }
  for { set part 0 } { $part < $chains } { incr part } {
    set chain [expr { $first_chain + $part }]
    set members [lrange $flops [expr { $part * $count / $chains }] [expr { ($part + 1) * $count / $chains - 1 }]]
    set size [llength $members]

    set order {}
    for { set row 0 } { $row < $rows } { incr row } {
      set band [lrange $members [expr { $row * $size / $rows }] [expr { ($row + 1) * $size / $rows - 1 }]]
      if { $row % 2 == 0 } {
        lappend order {*}[lsort -integer -decreasing -index 1 $band]
      } else {
        lappend order {*}[lsort -integer -index 1 $band]
      }
    }

    # a synchronizer's first stage never drives the scan output
    set index [expr { [llength $order] - 1 }]
    while { [first_stage [lindex $order $index 0]] } {
      incr index -1
    }
    if { $index != [llength $order] - 1 } {
      set order [concat [lrange $order 0 [expr { $index - 1 }]] [lrange $order [expr { $index + 1 }] end] [list [lindex $order $index]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set index 0
    foreach member $order {
      lassign $member inst x y
      set test_input [$inst findITerm SCD]
      $test_input disconnect
      $test_input connect $previous
      set previous [[$inst findITerm Q] getNet]
      puts $report [format "%d %d %s %.2f %.2f" $chain $index [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      incr index
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "scan: chain $chain has $size flops"
  }
}

stitch $acquisition 8 2 $rows_per_chain $report
stitch $host 10 2 $rows_per_chain $report
close $report
puts "scan: 8 partition chains with 16 end registers"
