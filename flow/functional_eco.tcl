source flow/load.tcl
source flow/report_cells.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS)/eco_changes.rpt w]

proc microns { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

proc connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [lsort -stride 2 $pins]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# a pin joins a net of a buffer tree, which the flow keeps under dont_touch
proc join_net { iterm net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $kept
}

# timing of the paths that the change touches, before and after
proc report_change_paths { file points } {
  set stream [open $file w]
  foreach point $points {
    foreach delay {max min} {
      puts $stream [sta::report_checks_cmd_string -path_delay $delay -to $point]
    }
  }
  close $stream
}

# the released layout
# Every instance is kept with its master, place and orientation, and every
# net with its pins, to tell afterwards what the change touched.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/eco_before.spef
read_spef $::env(BUILD)/eco_before.spef
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
}
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD] [get_ports -quiet *]] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_port] } {
      continue
    }
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}
set slacks_before [endpoint_slacks]
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

# fill cells give way to the new cells; the others come back at their places
set fill_masters [get_lib_cells $::env(FILL_CELLS)]
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in [lmap cell $fill_masters { get_name $cell }] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the change, from the target netlist
source $::env(NETLIST_UPDATE)

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] } {
    lappend added $inst
  } elseif { [connections $inst] ne [lindex [dict get $released $name] 3] || [[$inst getMaster] getName] ne [lindex [dict get $released $name] 0] } {
    lappend changed $inst
  }
}
set removed {}
dict for { name record } $released {
  if { [$block findInst $name] eq "NULL" && [lindex $record 0] ni [lmap cell $fill_masters { get_name $cell }] } {
    lappend removed $name
  }
}
puts $log "cells added by the change: [llength $added]"
foreach inst $added {
  puts $log "  added [$inst getName] [[$inst getMaster] getName] [connections $inst]"
}
puts $log "cells removed by the change: [llength $removed]"
foreach name $removed {
  puts $log "  removed $name [lindex [dict get $released $name] 0]"
}
puts $log "cells of the release with other connections: [llength $changed]"
foreach inst $changed {
  puts $log "  changed [$inst getName] [lindex [dict get $released [$inst getName]] 3] -> [connections $inst]"
}

# new registers join the register beside them
# Each takes the clock, reset and scan enable nets of the nearest released
# register on the same clock, so that it sits on the same branches of those
# trees, and goes on that register's chain right after it. The flow's chains
# run on the scan twins, so a new register takes its twin first.
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set step 0 } { $step < 64 } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set cell [$driver getInst]
    if { [regexp {^u_clocks\.u_[a-z]+_mux\.u_mux$} [$cell getName]] } {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" } {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  error "eco: no clock source for [$inst getName]"
}

proc nearest_register { inst candidates } {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# the first net of a buffer tree that is not driven by one of its buffers
proc tree_root { net } {
  for { set step 0 } { $step < 64 } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: no root for [$net getName]"
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
      incr count
    }
  }
  return $count
}

# the partner's branch of a clock, reset or scan enable tree, else the
# nearest branch of the same tree with room for another load, else a new
# branch buffer on the deepest net of the partner's branch that has room
# The trees are built to the library's fanout limit of 8, which counts no
# antenna cell. A branch farther than 100 um would reach the register through
# a long wire, as in the chain end repair of the flow's own ECO stage.
set fanout_limit 8
set reach_limit 100.0
set branches 0
proc distance_um { inst net } {
  set driver [driver_of $net]
  if { $driver eq "" } {
    return 1e9
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] other_x other_y
  return [expr { (abs($other_x - $x) + abs($other_y - $y)) / double($::dbu) }]
}

proc leaf_with_room { net inst pin } {
  if { [load_count $net] < $::fanout_limit } {
    return $net
  }
  set root [tree_root $net]
  set best ""
  set best_distance 0
  foreach other [concat $::released_registers $::new_register_insts] {
    set candidate [[$other findITerm $pin] getNet]
    if { $candidate eq "NULL" || [load_count $candidate] >= $::fanout_limit || [tree_root $candidate] ne $root } {
      continue
    }
    set distance [distance_um $inst $candidate]
    if { $distance <= $::reach_limit && ($best eq "" || $distance < $best_distance) } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best ne "" } {
    return $best
  }

  set leaf_buffer [[driver_of $net] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  while { [load_count $parent] >= $::fanout_limit } {
    set driver [driver_of $parent]
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      error "eco: no room on the tree of [$net getName] for [$inst getName]/$pin"
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_branch_$::branches]
  set output [odb::dbNet_create $block eco_branch_${::branches}_net]
  $output setSigType [$net getSigType]
  join_net [$buffer findITerm A] $parent
  [$buffer findITerm X] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  $output setDoNotTouch true
  puts $::log "  branch eco_branch_$::branches ([[$leaf_buffer getMaster] getName]) from [$parent getName] for [$inst getName]/$pin"
  incr ::branches
  return $output
}

set released_registers {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] && [regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    lappend released_registers $inst
  }
}
set new_registers {}
foreach inst $added {
  if { [regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    lappend new_registers [$inst getName]
  }
}
set chain_changes {}
set new_register_insts {}
foreach name $new_registers {
  set inst [$block findInst $name]
  set root [clock_source $inst]
  set partners [lmap other $released_registers { expr { [clock_source $other] eq $root ? $other : [continue] } }]
  set partner [nearest_register $inst $partners]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set twin [regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin {CLK RESET_B SCE} {
    join_net [$inst findITerm $pin] [leaf_with_room [[$partner findITerm $pin] getNet] $inst $pin]
  }
  lappend new_register_insts $inst

  # the chain goes on from the partner to the new register, and from there
  # through the old link's own delay cells to the partner's old successor
  set link [[$partner findITerm Q] getNet]
  set head ""
  set successor ""
  foreach other $released_registers {
    set pin [$other findITerm SCD]
    for { set step 0 } { $step < 16 } { incr step } {
      set net [$pin getNet]
      if { $net eq $link } {
        set head $pin
        set successor $other
        break
      }
      set driver [driver_of $net]
      if { $driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set pin [[$driver getInst] findITerm A]
    }
    if { $successor ne "" } {
      break
    }
  }
  set output [[$inst findITerm Q] getNet]
  join_net [$inst findITerm SCD] $link
  if { $successor ne "" } {
    join_net $head $output
    lappend chain_changes [list [$partner getName] $name [$successor getName] "[[$head getInst] getName]/[[$head getMTerm] getName]"]
  } else {
    # the partner ends its chain: the new register takes over the scan output
    set ports [lmap bterm [$link getBTerms] { expr { [string match scan_out* [$bterm getName]] ? $bterm : [continue] } }]
    if { [llength $ports] != 1 } {
      error "eco: no chain successor of [$partner getName]"
    }
    set port [lindex $ports 0]
    $port disconnect
    $port connect $output
    lappend chain_changes [list [$partner getName] $name [$port getName] [$port getName]]
  }
  puts $log "  register $name: clock source $root, beside [$partner getName] at [microns [lindex [$partner getLocation] 0]] [microns [lindex [$partner getLocation] 1]] um, on [join [lmap pin {CLK RESET_B SCE} { [[$inst findITerm $pin] getNet] getName }] {, }]"
}
foreach change $chain_changes {
  lassign $change partner name successor old
  puts $log "  chain: $partner -> $name -> $successor, through $old"
}
close $log

# antenna cells beside new gates that a partition drives, as the route
# stage puts them beside every such gate
set diodes 0
foreach inst [$block getInsts] {
  if { [regexp {^partition_diode_([0-9]+)$} [$inst getName] -> index] && $index >= $diodes } {
    set diodes [expr { $index + 1 }]
  }
}
set first_diode $diodes
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "" && [[[$driver getInst] getMaster] isBlock] } {
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] partition_diode_$diodes]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch false
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      $diode setDoNotTouch true
      incr diodes
    }
  }
}
puts "eco: [expr { $diodes - $first_diode }] antenna cells beside new loads of the partitions"
global_connect

# only the new cells are placed; every cell of the release stays
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name status } $statuses {
  [$block findInst $name] setPlacementStatus $status
}
# chain report of the release with the new registers in their places
set stream [open $::env(RELEASE_CHAINS)]
gets $stream header
set rows {}
while { [gets $stream line] >= 0 } {
  lappend rows [split $line " "]
}
close $stream
foreach change $chain_changes {
  lassign $change partner name
  set at -1
  for { set row 0 } { $row < [llength $rows] } { incr row } {
    if { [lindex $rows $row 2] eq $partner } {
      set at $row
      break
    }
  }
  if { $at < 0 } {
    error "eco: $partner is not in the chain report of the release"
  }
  lassign [[$block findInst $name] getLocation] x y
  set rows [linsert $rows [expr { $at + 1 }] [list [lindex $rows $at 0] - $name [microns $x] [microns $y]]]
}
set stream [open $::env(REPORTS)/scan_chains.rpt w]
puts $stream $header
set index 0
set previous ""
foreach row $rows {
  set chain [lindex $row 0]
  if { $chain ne $previous } {
    set index 0
    set previous $chain
  }
  puts $stream [join [lreplace $row 1 1 $index] " "]
  incr index
}
close $stream

set log [open $::env(REPORTS)/eco_changes.rpt a]
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts $log "  placed [$inst getName] [[$inst getMaster] getName] at [microns $x] [microns $y] um [$inst getOrient]"
  }
}

# fill cells come back where no new cell stands
set new_boxes {}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master location orient
  lassign $location x y
  set cell [$db findMaster $master]
  set x_max [expr { $x + [$cell getWidth] }]
  set y_max [expr { $y + [$cell getHeight] }]
  set free 1
  foreach box $new_boxes {
    lassign $box left bottom right top
    if { $x < $right && $left < $x_max && $y < $top && $bottom < $y_max } {
      set free 0
      break
    }
  }
  if { !$free } {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
puts $log "fill cells of the release kept: $restored; removed under new cells: [llength $displaced]"
foreach name $displaced {
  puts $log "  fill removed $name"
}
set new_fill 0
foreach inst [$block getInsts] {
  if { [string match ECO_FILLER_* [$inst getName]] } {
    incr new_fill
  }
}
puts $log "fill cells added in the gaps beside new cells: $new_fill"

# wires of every net whose pins changed are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match ECO_FILLER_* $name] } {
    continue
  }
  if { [dict exists $released $name] && [connections $inst] eq [lindex [dict get $released $name] 3] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $removed {
  foreach { pin net } [lindex [dict get $released $name] 3] {
    set net [$block findNet $net]
    if { $net ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $log "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  net $name[expr { [dict exists $released_nets $name] ? "" : " (new)" }]"
}
close $log
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed] reconnected, [dict size $touched] nets routed again"

foreach { layers adjustment } $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
write_db $::env(BUILD)/functional_eco.odb

# timing of the changed logic on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/functional_eco.spef
read_spef $::env(BUILD)/functional_eco.spef
report_worst_slack -max -digits 3 > $::env(REPORTS)/eco_slack.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/eco_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_limits.rpt

# endpoints whose fan-in holds a new cell, before and after
set slacks_after [endpoint_slacks]
set points {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] || [string match *FILL* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach endpoint [get_fanout -from [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -endpoints_only -flat] {
        lappend points [get_full_name $endpoint]
      }
    }
  }
  foreach pin {D SCD} {
    if { [$inst findITerm $pin] ne "NULL" } {
      lappend points [get_full_name [get_pins "[$inst getName]/$pin"]]
    }
  }
}
set points [lmap point [lsort -unique $points] { expr { [dict exists $slacks_after $point] ? $point : [continue] } }]
set stream [open $::env(REPORTS)/eco_change_slack.rpt w]
puts $stream "endpoint setup_before setup_after hold_before hold_after"
foreach point $points {
  set before [expr { [dict exists $slacks_before $point] ? [dict get $slacks_before $point] : {new new} }]
  set after [dict get $slacks_after $point]
  puts $stream [format "%s %s %s %s %s" $point [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
close $stream
set stream [open $::env(REPORTS)/eco_change_paths.rpt w]
foreach point $points {
  set pin [expr { [string first / $point] >= 0 ? [get_pins $point] : [get_ports $point] }]
  foreach delay {max min} {
    puts $stream [sta::redirect_string_begin; report_checks -path_delay $delay -to $pin -format full -digits 3; sta::redirect_string_end]
  }
}
close $stream
