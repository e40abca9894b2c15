# spare islands and revision cells, after the first global placement
# Islands stand on a staggered grid: rows of islands SPARE_PITCH apart from
# the core's lower edge, each row's islands twice that apart and shifted by
# the pitch from the row below, so that every point of the core has a grid
# point within the pitch, Manhattan. A grid point with no placed cell within
# the pitch gets no island. Each island is placed in two rows beside
# the nearest free place, fixed, and its gates kept from repair; its flops
# stay free for the tree builder, which needs to move them between leaves.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set reach [expr { round($::env(SPARE_REACH) * $dbu) }]
set origin_x [expr { round($::env(SPARE_ORIGIN_X) * $dbu) }]
set search [expr { round(80.0 * $dbu) }]
set tie_fanout 8
set island_gates {
  inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 and2_1 or2_1 xor2_1 mux2_1
  a21oi_1 o21ai_1 buf_4 dlygate4sd3_1
}
set diodes $::env(SPARE_DIODES)
set edge_diodes $::env(SPARE_EDGE_DIODES)
set flop_cell sdfrbpq_1
set flop_neighbours 24
set flop_share 0.3

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# clock domain of a register: the port, or the root mux of the top, that its
# clock comes from through clock gates and buffers
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set step 0 } { $step < 32 && $net ne "NULL" } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        return ""
      }
      return [[lindex $bterms 0] getName]
    }
    set source [$driver getInst]
    if { [regexp {^u_clocks\.u_(smp|half|qtr|hclk)_mux\.u_mux$} [$source getName] -> root] } {
      return [expr { $root eq "hclk" ? "hclk" : "clk_$root" }]
    }
    set input [$source findITerm CLK]
    if { $input eq "NULL" } {
      set input [$source findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the net that most registers of a list have on a pin
proc common_net { insts pin } {
  set counts [dict create]
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      dict incr counts [$net getName]
    }
  }
  set best ""
  set most 0
  dict for { name count } $counts {
    if { $count > $most } {
      set best $name
      set most $count
    }
  }
  if { $best eq "" } {
    error "spares: no net on $pin"
  }
  return [[ord::get_db_block] findNet $best]
}

# registers by domain, with the domain's clock, reset and scan enable nets
set registers {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain $inst]
  if { $domain eq "" } {
    continue
  }
  lappend registers [list $inst $domain {*}[center $inst]]
  dict lappend domains $domain $inst
}
set domain_nets [dict create]
dict for { domain insts } $domains {
  if { [string match clk_* $domain] || $domain eq "hclk" } {
    set mux [$block findInst "u_clocks.u_[regsub {^clk_} $domain {}]_mux.u_mux"]
    if { $mux ne "NULL" } {
      set clock [[$mux findITerm X] getNet]
    } else {
      set clock [[$block findBTerm $domain] getNet]
    }
  } else {
    error "spares: registers on $domain"
  }
  dict set domain_nets $domain [list $clock [common_net $insts RESET_B] [common_net $insts SCE]]
  puts "spares: domain $domain, [llength $insts] registers, clock [$clock getName], reset [[common_net $insts RESET_B] getName]"
}

# places taken: blocks with their halos, fixed cells and hard blockages
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set halo [$inst getHalo]
    set grow_x [expr { $halo eq "NULL" ? 0 : [$halo xMin] }]
    set grow_y [expr { $halo eq "NULL" ? 0 : [$halo yMin] }]
    lappend taken [list [expr { [$box xMin] - $grow_x }] [expr { [$box yMin] - $grow_y }] [expr { [$box xMax] + $grow_x }] [expr { [$box yMax] + $grow_y }]]
  } elseif { [$inst isFixed] } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { box } {
  lassign $box x1 y1 x2 y2
  foreach other $::taken {
    lassign $other a1 b1 a2 b2
    if { $x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2 } {
      return 1
    }
  }
  return 0
}

# rows by their lower edge, each with its pieces
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_piece { y x1 x2 } {
  if { ![dict exists $::rows $y] } {
    return ""
  }
  foreach piece [dict get $::rows $y] {
    lassign $piece low high orient
    if { $x1 >= $low && $x2 <= $high } {
      return $piece
    }
  }
  return ""
}

# a free place for cells in rows of the given widths, one above the other,
# at or near a point: the lower left corner, searched outwards row by row and
# a few sites at a time
proc free_place { x y widths } {
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr { [llength $widths] * $::row_height }]
  set best ""
  set best_distance ""
  foreach row_y $::row_ys {
    if { abs($row_y + $height / 2 - $y) > $::search } {
      continue
    }
    for { set step -$::search } { $step <= $::search } { incr step [expr { 10 * $::site_width }] } {
      set left [expr { $x - $width / 2 + $step }]
      set piece [row_piece $row_y $left [expr { $left + $width }]]
      if { $piece eq "" } {
        continue
      }
      set left [expr { [lindex $piece 0] + (($left - [lindex $piece 0]) / $::site_width) * $::site_width }]
      set fits 1
      set level_y $row_y
      foreach row_width $widths {
        if { [row_piece $level_y $left [expr { $left + max($row_width, $::site_width) }]] eq "" } {
          set fits 0
          break
        }
        set level_y [expr { $level_y + $::row_height }]
      }
      if { !$fits || [overlaps [list $left $row_y [expr { $left + $width }] [expr { $row_y + $height }]]] } {
        continue
      }
      set distance [expr { abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# cells side by side from a corner, in the row's orientation
proc place_row { insts left y } {
  set start $left
  foreach inst $insts {
    lassign [row_piece $y $left [expr { $left + [[$inst getMaster] getWidth] }]] low high orient
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set left [expr { $left + [[$inst getMaster] getWidth] }]
  }
  lappend ::taken [list $start $y $left [expr { $y + $::row_height }]]
}

proc row_width { insts } {
  return [tcl::mathop::+ 0 {*}[lmap inst $insts { [$inst getMaster] getWidth }]]
}

proc split_rows { insts count } {
  set limit [expr { [row_width $insts] / $count + 4 * $::site_width }]
  set rows {}
  set row {}
  foreach inst $insts {
    if { [llength $row] > 0 && [row_width $row] + [[$inst getMaster] getWidth] > $limit && [llength $rows] < $count - 1 } {
      lappend rows $row
      set row {}
    }
    lappend row $inst
  }
  lappend rows $row
  return $rows
}

# revision cells
# Each pair stands where the placer put its tie-high cell, with the tie-low
# cell right beside it, so that a change of the bit moves one short wire.
set revision_pairs 0
for { set bit 0 } { $bit < 8 } { incr bit } {
  set high [$block findInst "u_regs.u_revision\[$bit\].u_cell.u_high"]
  set low [$block findInst "u_regs.u_revision\[$bit\].u_cell.u_low"]
  if { $high eq "NULL" || $low eq "NULL" } {
    continue
  }
  lassign [center $high] x y
  set width [expr { [[$high getMaster] getWidth] + [[$low getMaster] getWidth] }]
  set place [free_place $x $y [list $width]]
  if { $place eq "" } {
    error "spares: no place for revision bit $bit"
  }
  lassign $place left row_y
  foreach inst [list $high $low] {
    lassign [row_piece $row_y $left [expr { $left + [[$inst getMaster] getWidth] }]] piece_low piece_high orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch true
    set left [expr { $left + [[$inst getMaster] getWidth] }]
  }
  lappend taken [list [lindex $place 0] $row_y $left [expr { $row_y + $row_height }]]
  incr revision_pairs
}
if { $revision_pairs != 0 && $revision_pairs != 8 } {
  error "spares: $revision_pairs revision cells found, not 8"
}
puts "spares: $revision_pairs revision cells placed"

# places that islands must cover: every row outside hard blockages, since
# the tree, repair and port buffers come after the islands, sampled every few
# rows, and the signal pins, which get a buffer beside them
set core [$block getCoreArea]
set hard {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend hard [$blockage getBBox]
  }
}
set sample [expr { round(20.0 * $dbu) }]
set cells {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { (([$box yMin] - [$core yMin]) / $row_height) % 4 != 0 } {
    continue
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + $sample / 4 }] } { $x < [$box xMax] } { incr x $sample } {
    set free 1
    foreach area $hard {
      if { $x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend cells [list $x $y]
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
    lappend cells [list $x $y]
  }
}
puts "spares: [llength $cells] places to cover"

proc near_any { point others limit } {
  lassign $point x y
  foreach other $others {
    if { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# staggered grid points with something to cover near them
set points {}
for { set row 0 } { [$core yMin] + ($row - 1) * $pitch < [$core yMax] } { incr row } {
  set y [expr { min([$core yMin] + $row * $pitch, [$core yMax]) }]
  set first [expr { $origin_x + ($row % 2) * $pitch }]
  set first [expr { $first - (($first - [$core xMin]) / (2 * $pitch)) * 2 * $pitch }]
  for { set x $first } { $x < [$core xMax] + $pitch } { incr x [expr { 2 * $pitch }] } {
    set point [list [expr { max(min($x, [$core xMax]), [$core xMin]) }] $y]
    if { [near_any $point $cells $pitch] } {
      lappend points $point
    }
  }
}

puts "spares: [llength $points] grid points with cells near them"

# the partitions' east edges, where islands carry more diodes
set east_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "wce_position" } {
    lappend east_edges [[$inst getBBox] xMax]
  }
}

proc new_cell { name master } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_$master] $name]
  if { $inst eq "NULL" } {
    error "spares: cannot create $name"
  }
  return $inst
}

set report [open $::env(REPORTS)/spare_islands.rpt w]
puts $report "island x_um y_um flops diodes"
set island 0
set spare_count 0
set centers {}
set filling 0
set misses 0
while { 1 } {
  if { [llength $points] == 0 } {
    # cells that the grid left beyond the reach, in thin strips and where a
    # grid point found no place, get islands of their own, each where it
    # covers the most of them
    if { ![info exists open] } {
      set open {}
      foreach cell $cells {
        if { ![near_any $cell $centers $reach] } {
          lappend open $cell
        }
      }
    } elseif { [llength $centers] > 0 } {
      set open [lmap cell $open { expr { [near_any $cell [lrange $centers end end] $reach] ? [continue] : $cell } }]
    }
    if { [llength $open] == 0 || $filling >= 60 || $misses >= 200 } {
      break
    }
    set best ""
    set best_count 0
    set stride [expr { max(1, [llength $open] / 100) }]
    for { set index 0 } { $index < [llength $open] } { incr index $stride } {
      set candidate [lindex $open $index]
      if { [info exists failed($candidate)] } {
        continue
      }
      set count 0
      foreach cell $open {
        if { abs([lindex $cell 0] - [lindex $candidate 0]) + abs([lindex $cell 1] - [lindex $candidate 1]) <= $reach } {
          incr count
        }
      }
      if { $count > $best_count } {
        set best $candidate
        set best_count $count
      }
    }
    if { $best eq "" } {
      break
    }
    set points [list $best]
    incr filling
  }
  set point [lindex $points 0]
  set points [lrange $points 1 end]
  lassign $point x y

  # a flop of each domain that holds a share of the nearest registers
  set nearest {}
  foreach register $registers {
    lassign $register inst domain rx ry
    lappend nearest [list [expr { abs($rx - $x) + abs($ry - $y) }] $domain]
  }
  set counts [dict create]
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 [expr { $flop_neighbours - 1 }]] {
    dict incr counts [lindex $item 1]
  }
  set flop_domains {}
  foreach { domain count } [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if { [llength $flop_domains] < 2 && ($flop_domains eq {} || $count >= $flop_share * $flop_neighbours) } {
      lappend flop_domains $domain
    }
  }
  set diode_count $diodes
  foreach edge $east_edges {
    if { $x >= $edge && $x - $edge <= $pitch / 2 } {
      set diode_count $edge_diodes
    }
  }

  set prefix "spare_${level}_$island"
  set insts {}
  set gate_inputs {}
  set flop_inputs {}
  set letters {a b c d e f g h}
  set made [dict create]
  foreach gate $island_gates {
    dict incr made $gate
    set copy [dict get $made $gate]
    set inst [new_cell "${prefix}_${gate}_[lindex $letters [expr { $copy - 1 }]]" $gate]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend gate_inputs $iterm
      }
    }
  }
  set flops {}
  foreach domain $flop_domains {
    set flop [new_cell "${prefix}_${flop_cell}_$domain" $flop_cell]
    lassign [dict get $domain_nets $domain] clock reset enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $enable
    [$flop findITerm Q] connect [odb::dbNet_create $block "${prefix}_${flop_cell}_${domain}_q"]
    lappend flop_inputs [$flop findITerm D]
    lappend flops $flop
  }
  for { set index 0 } { $index < $diode_count } { incr index } {
    set inst [new_cell "${prefix}_antennanp_[lindex $letters $index]" antennanp]
    lappend insts $inst
  }

  # tie cells of eight loads each
  # The tie-high takes the last gate inputs, one short of its limit, so that
  # a change can still move a reset pin onto it. The flops' data inputs stay
  # low.
  set high_count [expr { $tie_fanout - 1 }]
  set high_inputs [lrange $gate_inputs end-[expr { $high_count - 1 }] end]
  set low_inputs [concat [lrange $gate_inputs 0 end-$high_count] $flop_inputs]
  set ties {}
  for { set first 0 } { $first < [llength $low_inputs] } { incr first $tie_fanout } {
    set index [llength $ties]
    set tie [new_cell "${prefix}_tielo[expr { $index == 0 ? {} : "_$index" }]" tielo]
    set net [odb::dbNet_create $block "${prefix}_low[expr { $index == 0 ? {} : "_$index" }]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_inputs $first [expr { $first + $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch true
    lappend ties $tie
  }
  set tie [new_cell "${prefix}_tiehi" tiehi]
  set net [odb::dbNet_create $block "${prefix}_high"]
  [$tie findITerm L_HI] connect $net
  foreach iterm $high_inputs {
    $iterm connect $net
  }
  $net setDoNotTouch true
  lappend ties $tie
  foreach inst [concat $insts $ties] {
    $inst setDoNotTouch true
  }

  set all [concat $flops $insts $ties]
  # two rows, or more where a strip is narrow
  foreach count { 2 3 4 } {
    set island_rows [split_rows $all $count]
    set widths [lmap row $island_rows { row_width $row }]
    set place [free_place $x $y $widths]
    if { $place ne "" } {
      break
    }
  }
  if { $place eq "" } {
    puts "spares: no place near [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]"
    set nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] "${prefix}_*"]
    foreach name $nets {
      [$block findNet $name] setDoNotTouch false
    }
    foreach inst $all {
      $inst setDoNotTouch false
      odb::dbInst_destroy $inst
    }
    foreach name $nets {
      odb::dbNet_destroy [$block findNet $name]
    }
    set failed($point) 1
    incr misses
    if { [info exists open] } {
      set open [lmap cell $open { expr { abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $row_height * 8 ? [continue] : $cell } }]
    }
    continue
  }
  lassign $place left row_y
  set level_y $row_y
  foreach row $island_rows {
    place_row $row $left $level_y
    set level_y [expr { $level_y + $row_height }]
  }
  lappend centers [list [expr { $left + [tcl::mathfunc::max {*}$widths] / 2 }] [expr { ($row_y + $level_y) / 2 }]]
  puts $report [format "%s %.2f %.2f %s %d" $prefix [expr { double($left) / $dbu }] [expr { double($row_y) / $dbu }] [join [concat $flop_domains] ,] $diode_count]
  incr spare_count [llength $all]
  incr island
}
close $report
global_connect
puts "spares: $island islands of level $level, $spare_count cells"
