# On a database read with read_db the router moves untouched nets and clock
# trunks, FIXED wires and dont_touch notwithstanding, and making nets special
# there crashes it. This scratch session from the patched DEF holds every net
# outside the patch as special wiring, and only the patch nets leave it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/6_metal_patched.def
source $::env(METAL_ROUTE_COMMANDS)
set block [ord::get_db_block]
set report [open $::env(REPORTS)/metal_route.rpt w]

set stream [open $::env(BUILD)/6_metal_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set touched $name 1
}
close $stream

proc placement { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement $inst]
}

# every other net held as special wiring, shape by shape
set held {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts $report "nets held as special wiring: [llength $held], $held_shapes shapes"

set routed {}
dict for { name value } $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts $report "net $name: removed by the patch"
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    puts $report "net $name: a single pin, no wire"
  } else {
    lappend routed $net
  }
}
puts $report "nets to route: [llength $routed] ([join [lmap net $routed { $net getName }] {, }])"

# routes of the patch nets on the flow's layers, tracks and adjustments; the
# tracks come with the DEF
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach { layers adjustment } $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/metal_route_congestion.rpt -verbose
# the router's own antenna cure may add cells: antennas are mended below,
# and each later route is held to bridges, which are layer changes alone
route_touched_nets $::env(REPORTS)/metal_route_drc.rpt

proc antenna_failures { nets } {
  set failing {}
  foreach net $nets {
    if { [check_antennas -net [$net getName]] > 0 } {
      lappend failing $net
    }
  }
  return $failing
}

# antennas: layer changes first, then the island's diodes
set failing [antenna_failures $routed]
puts $report "antenna violations after routing: [llength $failing] nets ([join [lmap net $failing { $net getName }] {, }])"
if { [llength $failing] > 0 } {
  repair_antennas sg13g2_antennanp -jumper_only
  route_with_bridges $::env(REPORTS)/metal_route_drc.rpt
  set failing [antenna_failures $routed]
  puts $report "antenna violations after layer changes: [llength $failing] nets ([join [lmap net $failing { $net getName }] {, }])"
}
if { [info exists ::env(METAL_DIODE_TEST_NETS)] } {
  # a test of the diode path on a layout without spare diodes: the named nets
  # count as failing
  foreach name $::env(METAL_DIODE_TEST_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" || $net ni $routed } {
      error "metal_route: $name is no routed net of the patch"
    }
    lappend failing $net
  }
  set failing [lsort -unique $failing]
}
if { [llength $failing] > 0 } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [string match $::env(METAL_DIODES) [$inst getName]] } {
      lappend diodes $inst
    }
  }
  puts $report "island diodes ($::env(METAL_DIODES)): [llength $diodes]"
  global_route -start_incremental
  foreach net $failing {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    # the nearest diode to the load farthest from the driver, whose gate the
    # longest stretch of wire reaches
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && $driver ne "" } {
        lassign [[$iterm getInst] getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $distance > $far_distance } {
          set far [$iterm getInst]
          set far_distance $distance
        }
      }
    }
    if { $far eq "" } {
      error "metal_route: [$net getName] has no driver and load to place a diode by"
    }
    lassign [$far getLocation] x y
    set best ""
    set best_distance 0
    foreach diode $diodes {
      set pin [lindex [lmap iterm [$diode getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
      set on [$pin getNet]
      if { $on ne "NULL" && [dict exists $touched [$on getName]] } {
        continue
      }
      lassign [$diode getLocation] diode_x diode_y
      set distance [expr { abs($diode_x - $x) + abs($diode_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $pin
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "metal_route: no island diode left for [$net getName]"
    }
    set old [$best getNet]
    if { $old ne "NULL" } {
      $best disconnect
      set wire [$old getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      if { ![dict exists $touched [$old getName]] } {
        $old clearSpecial
        foreach swire [$old getSWires] {
          odb::dbSWire_destroy $swire
        }
        set held [lsearch -all -inline -not -exact $held $old]
        dict set touched [$old getName] 1
        if { [llength [$old getITerms]] + [llength [$old getBTerms]] >= 2 } {
          lappend routed $old
        }
      }
    }
    $best connect $net
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts $report "diode [[$best getInst] getName] onto [$net getName], [format %.1f [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]] um from [$far getName]"
  }
  global_route -end_incremental
  route_with_bridges $::env(REPORTS)/metal_route_drc.rpt
  set failing [antenna_failures $routed]
  puts $report "antenna violations after the island's diodes: [llength $failing] nets ([join [lmap net $failing { $net getName }] {, }])"
}

# what the session leaves
set faults {}
foreach net $failing {
  lappend faults "antenna violation on [$net getName]"
}
foreach net $routed {
  if { [$net getWire] eq "NULL" } {
    lappend faults "[$net getName] is not routed"
  }
}
set stream [open $::env(REPORTS)/metal_route_drc.rpt]
set drc [string trim [read $stream]]
close $stream
if { $drc ne "" } {
  lappend faults "routing violations left, see $::env(REPORTS)/metal_route_drc.rpt"
}
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] || [placement $inst] ne [dict get $placed [$inst getName]] } {
    lappend faults "cell [$inst getName] added, moved or resized"
  }
}
if { [llength [$block getInsts]] != [dict size $placed] } {
  lappend faults "[llength [$block getInsts]] cells, [dict size $placed] before routing"
}
foreach fault $faults {
  puts "metal_route: FAIL $fault"
  puts $report "FAIL $fault"
}
close $report
if { [llength $faults] > 0 } {
  error "metal_route: [llength $faults] faults"
}

set stream [open $::env(BUILD)/6_metal_changed_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
puts "metal_route: [llength $routed] nets routed, [llength $held] held"

# the held nets leave the session without wires: only the routed nets are
# taken from it, and special wiring of odd widths cannot be written to DEF
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(BUILD)/6_metal_routed.def
