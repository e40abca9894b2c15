source flow/load.tcl
source flow/metal_patch.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS)/metal_change.rpt w]

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# spare cells and the nets of the flow's buffer trees are under dont_touch,
# which a move lifts for its own step only
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  touch $old
  touch $net
  set text [expr { $old eq "NULL" ? "open" : [$old getName] }]
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if { $old ne "NULL" } {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if { $net ne "NULL" } {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch false
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  $inst setDoNotTouch $inst_kept
  puts $::report "  [pin_name $iterm]: $text -> [expr { $net eq "NULL" ? "open" : [$net getName] }]"
  dict set ::moved_insts [[$iterm getInst] getName] 1
}

proc placement { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# the released layout
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [placement $inst]
}
set statements [metal_patch_read $::env(METAL_PATCH) $block]
puts "metal_change: [llength $statements] statements in $::env(METAL_PATCH)"

# the change, in the order of the patch
set touched [dict create]
set moved_insts [dict create]
set retired {}
puts $report "patch $::env(METAL_PATCH), released database $::env(INPUT_DB)"
foreach statement $statements {
  set words [lassign $statement number op]
  puts $report "line $number: $op [join $words]"
  switch -- $op {
    net {
      set net [odb::dbNet_create $block [lindex $words 0]]
      $net setSigType SIGNAL
      touch $net
    }
    connect {
      lassign [metal_patch_pin $block [lindex $words 0]] iterm
      if { [llength $words] == 3 } {
        lassign [metal_patch_pin $block [lindex $words 2]] other
        set net [$other getNet]
        if { $net eq "NULL" } {
          error "metal_change: line $number: [lindex $words 2] is on no net"
        }
      } else {
        set net [find_net [lindex $words 1]]
      }
      move_pin $iterm $net
    }
    disconnect {
      lassign [metal_patch_pin $block [lindex $words 0]] iterm
      if { [$iterm getNet] eq "NULL" } {
        error "metal_change: line $number: [lindex $words 0] is open already"
      }
      move_pin $iterm NULL
    }
    retire {
      set inst [metal_patch_inst $block [lindex $words 0]]
      lassign [metal_patch_pin $block [lindex $words 1]] tie
      set tie_net [$tie getNet]
      if { $tie_net eq "NULL" } {
        error "metal_change: line $number: [lindex $words 1] is on no net"
      }
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$iterm isInputSignal] } {
          move_pin $iterm $tie_net
        } elseif { [$iterm getNet] ne "NULL" } {
          move_pin $iterm NULL
        }
      }
      lappend retired [$inst getName]
    }
  }
}

# no cell added, removed, moved or resized
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] } {
    lappend faults "added $name"
  } elseif { [placement $inst] ne [dict get $released $name] } {
    lappend faults "changed $name: [dict get $released $name] -> [placement $inst]"
  }
}
dict for { name record } $released {
  if { [$block findInst $name] eq "NULL" } {
    lappend faults "removed $name"
  }
}

# every touched net has one driver if it has a load, and every input of a
# touched cell is on a net
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [pin_name $iterm]
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if { [llength $drivers] > 1 || ($loads > 0 && [llength $drivers] == 0) } {
    lappend faults "net $name has [llength $drivers] drivers ([join $drivers {, }]) for $loads loads"
  }
}
foreach name [dict keys $moved_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend faults "input [pin_name $iterm] is open"
    }
  }
}
foreach fault $faults {
  puts "metal_change: FAIL $fault"
  puts $report "FAIL $fault"
}
if { [llength $faults] > 0 } {
  close $report
  error "metal_change: the patch leaves [llength $faults] faults"
}

# wires of the touched nets go; a net left without pins goes with them
set removed {}
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend removed $name
    odb::dbNet_destroy $net
  }
}
set stream [open $::env(BUILD)/6_metal_nets.txt w]
puts $stream [join $names "\n"]
close $stream
puts $report "cells retired: [llength $retired] ([join $retired {, }])"
puts $report "cells with a pin moved: [dict size $moved_insts]"
puts $report "nets touched: [llength $names], of them without pins now and removed: [llength $removed] ([join $removed {, }])"
puts $report "instances: [llength [$block getInsts]], as released"
close $report
puts "metal_change: [llength $names] nets touched, [llength $removed] removed, [llength $retired] cells retired, no cell added, removed, moved or resized"

write_def $::env(BUILD)/6_metal_patched.def
