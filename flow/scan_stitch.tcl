# two chains by location: the flops are split into a south and a north half,
# and each half is walked in rows of equal count that turn at the west edge,
# so that both ends of a chain lie near the scan pins on the east edge
set block [ord::get_db_block]
set chains 2
set rows_per_chain 8

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if { $count < $chains * $rows_per_chain } {
  error "scan: only $count scan flops"
}

proc first_stage { inst } {
  return [string match {*.stage1*} [$inst getName]]
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report "chain index instance x_um y_um"
set dbu [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set members [lrange $flops $first $last]
  set size [llength $members]

  set order {}
  for { set row 0 } { $row < $rows_per_chain } { incr row } {
    set band [lrange $members [expr { $row * $size / $rows_per_chain }] [expr { ($row + 1) * $size / $rows_per_chain - 1 }]]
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

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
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

  # the scan output leaves its tie cell for the last flop's output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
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
  $scan_out connect $previous
  puts "scan: chain $chain has $size flops"
}
close $report
