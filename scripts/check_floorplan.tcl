set failures 0
set checks 0

proc verdict { name faults } {
  global failures checks
  incr checks
  if { [llength $faults] == 0 } {
    puts "pass  $name"
    return
  }
  incr failures
  puts "FAIL  $name: [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts "      $fault"
  }
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc file_text { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc layer_level { name } {
  set layer [[ord::get_db_tech] findLayer $name]
  if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
    error "$name is no routing layer"
  }
  return [$layer getRoutingLevel]
}

proc run_checks {} {
  global env

  # layout
  if { [info exists env(INPUT_DB)] } {
    read_db $env(INPUT_DB)
    set source $env(INPUT_DB)
  } elseif { [info exists env(INPUT_DEF)] } {
    read_lef $env(TECH_LEF)
    read_lef $env(CELL_LEF)
    foreach lef $env(MACRO_LEFS) {
      read_lef $lef
    }
    read_def $env(INPUT_DEF)
    set source $env(INPUT_DEF)
  } else {
    error "neither INPUT_DB nor INPUT_DEF is set"
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "$source holds no design"
  }
  set level [$block getName]
  if { $level eq "wce_top" } {
    run_top_checks $block $source
    return
  }
  if { $level ne "wce_position" } {
    error "$source holds $level, not wce_position or wce_top"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  puts "layout  $source"
  puts [format "die     %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

  set rings {}
  set cells {}
  set flops {}
  set cell_area 0.0
  set memory_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set memory_area [expr { $memory_area + $area }]
      if { [$master getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist" } {
        lappend rings $inst
      }
      continue
    }
    lappend cells $inst
    if { [regexp {^sg13g2_s?df} [$master getName]] } {
      lappend flops $inst
    }
    if { [$master getType] ne "CORE_SPACER" } {
      set cell_area [expr { $cell_area + $area }]
    }
  }

  # utilization at placement
  # The core is sized for 53 % once the clock tree and repair have added
  # their cells. On this kit they add 15 to 20 % to the standard cells' area,
  # or up to 7 points on this core, so a placed partition lies between 46 and
  # 53 %. One point above is left for the rounding of the core to whole rows
  # and sites. Fill cells do not count.
  set low 46.0
  set high 54.0
  set utilization [expr { 100.0 * ($cell_area + $memory_area) / ($core_width * $core_height) }]
  puts [format "cells   %.0f um2, memories %.0f um2, utilization %.1f %%" $cell_area $memory_area $utilization]
  set faults {}
  if { $utilization < $low || $utilization > $high } {
    lappend faults [format "%.1f %% lies outside %.0f to %.0f %%" $utilization $low $high]
  }
  verdict [format "utilization %.0f to %.0f %%" $low $high] $faults

  # ring row and orientation
  set faults {}
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set placed {}
  foreach ring $rings {
    lappend placed [list $ring [[$ring getBBox] xMin]]
  }
  set placed [lsort -integer -index 1 $placed]
  set order [lmap entry $placed { lindex $entry 0 }]
  if { [llength $order] != 3 } {
    lappend faults "[llength $order] ring memories, three expected"
  }
  set index 0
  foreach ring $order {
    set name [$ring getName]
    set box [$ring getBBox]
    puts [format "ring    %s at %.2f %.2f %s" $name [microns [$box xMin]] [microns [$box yMin]] [$ring getOrient]]
    if { ![string match "u_ring$index.*" $name] } {
      lappend faults "$name is ring [expr { $index + 1 }] from the west, u_ring$index expected"
    }
    if { [$ring getPlacementStatus] ni { FIRM LOCKED COVER } } {
      lappend faults "$name is [$ring getPlacementStatus], not fixed"
    }
    set north_gap [microns [expr { [$core yMax] - [$box yMax] }]]
    if { $north_gap < 0 || $north_gap >= $row_height } {
      lappend faults [format "%s ends %.2f um below the core's north edge, less than a row (%.2f um) expected" $name $north_gap $row_height]
    }
    if { $index > 0 } {
      set first [[lindex $order 0] getBBox]
      if { [$box yMin] != [$first yMin] } {
        lappend faults [format "%s stands %.3f um off the row of %s" $name [microns [expr { [$box yMin] - [$first yMin] }]] [[lindex $order 0] getName]]
      }
    }
    set pins 0
    set misplaced {}
    foreach iterm [$ring getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      incr pins
      set pin [$iterm getBBox]
      if { [$pin yMin] - [$box yMin] > [[ord::get_db_block] getDbUnitsPerMicron] } {
        lappend misplaced [[$iterm getMTerm] getName]
      }
    }
    if { $pins == 0 } {
      lappend faults "$name shows no signal pins"
    } elseif { [llength $misplaced] > 0 } {
      lappend faults "$name has [llength $misplaced] of $pins signal pins away from its south edge ([$ring getOrient]), such as [lindex $misplaced 0]"
    }
    incr index
  }
  verdict "rings in order u_ring0 to u_ring2 along the north edge, pins facing south" $faults

  # halo keep-outs
  # The halo is the one the floorplan cuts the rows with, evaluated from its
  # own lines on this layout's core.
  set settings flow/$level/floorplan.tcl
  set text [file_text $settings]
  set ring_master [[lindex $order 0] getMaster]
  namespace eval ::halo {}
  set ::halo::core_width $core_width
  set ::halo::ring_width [microns [$ring_master getWidth]]
  set ::halo::ring_height [microns [$ring_master getHeight]]
  foreach name { gap halo_x halo_y } {
    if { ![regexp -line "^\\s*set $name (.+)$" $text -> value] } {
      error "$settings does not set $name"
    }
    namespace eval ::halo [list set $name [namespace eval ::halo [list subst $value]]]
    if { ![string is double -strict [set ::halo::$name]] } {
      error "$settings: $name is [set ::halo::$name], not a number"
    }
  }
  set halo_x $::halo::halo_x
  set halo_y $::halo::halo_y
  puts [format "halo    %.2f um east and west, %.2f um north and south, from %s" $halo_x $halo_y $settings]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  foreach ring $order {
    set box [$ring getBBox]
    set x_min [expr { [$box xMin] - round($halo_x * $dbu) }]
    set x_max [expr { [$box xMax] + round($halo_x * $dbu) }]
    set y_min [expr { [$box yMin] - round($halo_y * $dbu) }]
    set y_max [expr { [$box yMax] + round($halo_y * $dbu) }]
    foreach inst $cells {
      set cell [$inst getBBox]
      if { [$cell xMin] < $x_max && [$cell xMax] > $x_min && [$cell yMin] < $y_max && [$cell yMax] > $y_min } {
        lappend faults [format "%s (%s) at %.2f %.2f inside the halo of %s" [$inst getName] [[$inst getMaster] getName] [microns [$cell xMin]] [microns [$cell yMin]] [$ring getName]]
      }
    }
  }
  verdict "no standard cell inside a ring's halo" $faults

  # pin sides
  # Rules are tried in order, and a port that no rule names fails, so that a
  # new port gets a side before it passes.
  # The top's spine meets the clock and reset pins at mid-height. 20 um
  # leaves room for the group of five pins at their spacing.
  set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
  set window 20.0
  set rules {
    { west middle { clk_smp clk_half rst_smp_n rst_half_n } }
    { west any { half_phase smp_* trig } }
    { east any { seg_* cfg_* sts_* rd_* scan_* test_mode } }
  }
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    incr count
    set name [$bterm getName]
    set rule {}
    foreach candidate $rules {
      foreach pattern [lindex $candidate 2] {
        if { [string match $pattern $name] } {
          set rule $candidate
          break
        }
      }
      if { $rule ne {} } {
        break
      }
    }
    if { $rule eq {} } {
      lappend faults "$name has no side in the rules"
      continue
    }
    lassign $rule side height
    set box [$bterm getBBox]
    if { [$box xMin] == [$box xMax] && [$box yMin] == [$box yMax] && [$box xMin] == 0 } {
      lappend faults "$name is not placed"
      continue
    }
    if { $side eq "west" && [$box xMin] != [$die xMin] } {
      lappend faults [format "%s at %.2f %.2f is not on the west edge" $name [microns [$box xMin]] [microns [$box yMin]]]
      continue
    }
    if { $side eq "east" && [$box xMax] != [$die xMax] } {
      lappend faults [format "%s at %.2f %.2f is not on the east edge" $name [microns [$box xMin]] [microns [$box yMin]]]
      continue
    }
    set offset [microns [expr { ([$box yMin] + [$box yMax]) / 2.0 - $middle }]]
    if { $height eq "middle" && abs($offset) > $window } {
      lappend faults [format "%s lies %.2f um from mid-height, %.0f um at most" $name $offset $window]
    }
  }
  if { $count == 0 } {
    lappend faults "no signal pins"
  }
  verdict "$count pins on their edges, clocks and resets within $window um of mid-height" $faults

  # scan chains
  set faults {}
  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
    incr chains
  }
  if { $chains != 2 } {
    lappend faults "$chains scan inputs, two expected"
  }
  if { [$block findBTerm "scan_out\[$chains\]"] ne "NULL" || [$block findBTerm "scan_out\[[expr { $chains - 1 }]\]"] eq "NULL" } {
    lappend faults "scan outputs do not pair with the $chains scan inputs"
  }
  array set chain_of {}
  set polarity {}
  set lengths {}
  set traced {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [trace_chain $block $chain]
    lassign $members fault inversions
    set members [lrange $members 2 end]
    if { $fault ne "" } {
      lappend faults "chain $chain: $fault"
    }
    lappend polarity [expr { $inversions % 2 ? "inverting" : "true" }]
    foreach inst $members {
      set name [$inst getName]
      if { [info exists chain_of($name)] } {
        lappend faults "$name is on chains $chain_of($name) and $chain"
      }
      set chain_of($name) $chain
    }
    lappend lengths [llength $members]
    lappend traced $members
    if { [llength $members] > 0 && [regexp {\.stage1(\$|\\?\[|$)} [[lindex $members end] getName]] } {
      lappend faults "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
      lappend faults "$name ([[$inst getMaster] getName]) is no scan flop"
    } elseif { ![info exists chain_of($name)] } {
      lappend faults "$name is on no chain"
    }
  }
  if { [llength $lengths] > 0 } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if { $longest == 0 || ($longest - $shortest) > 0.01 * $longest } {
      lappend faults "lengths $lengths differ by more than 1 %"
    }
  }
  puts "chains  [llength $flops] flip-flops, lengths $lengths, polarity $polarity"

  # same order as the scan report
  if { [info exists ::env(SCAN_REPORT)] } {
    array set reported {}
    set channel [open $::env(SCAN_REPORT) r]
    gets $channel header
    if { $header ne "chain index instance x_um y_um" } {
      error "$::env(SCAN_REPORT): unexpected header '$header'"
    }
    while { [gets $channel line] >= 0 } {
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]] } {
        error "$::env(SCAN_REPORT): unparsed line '$line'"
      }
      lappend reported([lindex $fields 0]) [lindex $fields 2]
    }
    close $channel
    for { set chain 0 } { $chain < [llength $traced] } { incr chain } {
      set names [lmap inst [lindex $traced $chain] { $inst getName }]
      if { ![info exists reported($chain)] } {
        lappend faults "chain $chain is missing from the scan report"
      } elseif { $names ne $reported($chain) } {
        lappend faults "chain $chain: traced [llength $names] flops, the scan report lists [llength $reported($chain)] in another order"
      }
    }
    puts "report  $::env(SCAN_REPORT)"
  }
  verdict "two chains from scan_in to scan_out holding every flip-flop, lengths within 1 %" $faults

  # signal layers
  set faults {}
  set top_level [layer_level Metal5]
  set bottom_level [layer_level Metal1]
  set ranges 0

  # The range comes from the environment that make exports, or else from
  # the level's settings and the Makefile, as make would set it.
  set setting ""
  if { [info exists env(ROUTING_LAYERS)] } {
    set setting $env(ROUTING_LAYERS)
    set origin "the environment"
  } else {
    foreach origin [list flow/$level/settings.mk Makefile] {
      if { [file exists $origin] && [regexp -line {^\s*ROUTING_LAYERS\s*[:?]?=\s*(\S+)\s*$} [file_text $origin] -> setting] } {
        break
      }
    }
  }
  if { ![regexp {^(\w+)-(\w+)$} $setting -> bottom top] } {
    error "no ROUTING_LAYERS setting found for $level"
  }
  puts "layers  ROUTING_LAYERS $setting, from $origin"
  if { [layer_level $bottom] < $bottom_level || [layer_level $top] > $top_level } {
    lappend faults "ROUTING_LAYERS is $setting, beyond Metal1 to Metal5"
  }
  foreach script [glob -nocomplain flow/*.tcl flow/$level/*.tcl] {
    foreach line [split [file_text $script] "\n"] {
      if { ![regexp {^\s*set_routing_layers\s} $line] } {
        continue
      }
      foreach { option range } [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if { $range eq {$::env(ROUTING_LAYERS)} } {
          set range $setting
        }
        if { $option ni { -signal -clock } || ![regexp {^(\w+)-(\w+)$} $range -> bottom top] } {
          error "$script: unparsed '$line'"
        }
        incr ranges
        if { [layer_level $bottom] < $bottom_level || [layer_level $top] > $top_level } {
          lappend faults "$script sets $option $range, beyond Metal1 to Metal5"
        }
      }
    }
  }
  if { $ranges == 0 } {
    error "no set_routing_layers found in flow/"
  }
  if { [info exists env(ROUTED_DEF)] } {
    lassign [routed_layers $env(ROUTED_DEF) $top_level] wires high
    puts "routed  $env(ROUTED_DEF): $wires wire segments and vias"
    if { $wires == 0 } {
      error "$env(ROUTED_DEF) holds no routed signal wire"
    }
    foreach fault $high {
      lappend faults $fault
    }
  }
  verdict "signal layers Metal1 to Metal5 ($ranges ranges in the flow[expr { [info exists env(ROUTED_DEF)] ? ", routed DEF" : "" }])" $faults
}

# chain trace: error text, inversions, flops
proc trace_chain { block chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if { $bterm eq "NULL" } {
    return [list "no port scan_in\[$chain\]" 0]
  }
  set net [$bterm getNet]
  set members {}
  set inversions 0
  array set seen {}
  while { 1 } {
    if { $net eq "NULL" } {
      return [concat [list "ends on an unconnected pin after [llength $members] flops" $inversions] $members]
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { lindex $load 0 }]
      return [concat [list "net [$net getName] after [llength $members] flops leads to [llength $names] scan loads: [lrange $names 0 3]" $inversions] $members]
    }
    lassign [lindex $loads 0] name inst inverted
    incr inversions $inverted
    if { $inst eq "" } {
      if { $name ne $out_name } {
        return [concat [list "reaches $name, not $out_name" $inversions] $members]
      }
      return [concat [list "" $inversions] $members]
    }
    if { [info exists seen($name)] } {
      return [concat [list "loops back to $name" $inversions] $members]
    }
    set seen($name) 1
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
}

# scan loads of a net
# Repair shares existing inverter pairs between a flop's output and the next
# test input, so the way can hold inverters in any number.
proc scan_loads { net } {
  set loads {}
  set visited {}
  set front [list [list $net 0]]
  set depth 0
  while { [llength $front] > 0 } {
    if { [incr depth] > 64 } {
      error "buffers and inverters deeper than 64 below net [$net getName]"
    }
    set following {}
    foreach entry $front {
      lassign $entry current inverted
      if { [dict exists $visited [$current getId]] } {
        continue
      }
      dict set visited [$current getId] 1
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
          lappend loads [list [$bterm getName] "" $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          lappend loads [list [$inst getName] $inst $inverted]
          continue
        }
        if { [regexp {^sg13g2_(buf_|dlygate|dlyb)} $master] } {
          set flip 0
        } elseif { [regexp {^sg13g2_inv_} $master] } {
          set flip 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend following [list [$output getNet] [expr { $inverted ^ $flip }]]
          }
        }
      }
    }
    set front $following
  }
  return $loads
}

# routed wires and vias
proc routed_layers { path top_level } {
  set tech [ord::get_db_tech]
  set keywords { NEW RECT MASK VIRTUAL TAPER TAPERRULE STYLE N S E W FN FS FE FW ROUTED FIXED COVER NOSHIELD SHAPE USE SOURCE WEIGHT }
  array set via_top {}
  set section ""
  set sections {}
  set count 0
  set high {}
  set routing 0
  set channel [open $path r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^(VIAS|NETS) \d+ ;} $line -> name] } {
      set section $name
      lappend sections $name
      continue
    }
    if { [regexp {^END (VIAS|NETS)} $line] } {
      set section ""
      continue
    }
    if { $section eq "VIAS" } {
      if { [regexp {^\s*-\s+(\S+).*\+ LAYERS (\S+) \S+ (\S+)} $line -> name bottom top] } {
        set via_top($name) [tcl::mathfunc::max [layer_level $bottom] [layer_level $top]]
      }
      continue
    }
    if { $section ne "NETS" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set length [llength $words]
    for { set i 0 } { $i < $length } { incr i } {
      set word [lindex $words $i]
      if { $word eq "-" } {
        set routing 0
      } elseif { $word in { ROUTED FIXED COVER NOSHIELD NEW } } {
        set routing 1
        incr i
        set layer [lindex $words $i]
        incr count
        if { [layer_level $layer] > $top_level && [llength $high] < 20 } {
          lappend high "wire on $layer: [string range [string trim $line] 0 100]"
        }
      } elseif { $word eq "+" } {
        set routing 0
      } elseif { $routing && $word eq ")" && $i + 1 < $length } {
        set next [lindex $words [expr { $i + 1 }]]
        if { $next eq "(" || $next eq ";" || $next in $keywords || [string is integer $next] } {
          continue
        }
        incr i
        incr count
        if { ![info exists via_top($next)] } {
          set via [$tech findVia $next]
          if { $via eq "NULL" } {
            error "$path: unknown via $next"
          }
          set via_top($next) [tcl::mathfunc::max [[$via getTopLayer] getRoutingLevel] [[$via getBottomLayer] getRoutingLevel]]
        }
        if { $via_top($next) > $top_level && [llength $high] < 20 } {
          lappend high "via $next: [string range [string trim $line] 0 100]"
        }
      }
    }
  }
  close $channel
  if { "NETS" ni $sections } {
    error "$path has no NETS section"
  }
  return [list $count $high]
}

# the top: partitions in one column on whole rows, channels, outline
proc run_top_checks { block source } {
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  puts "layout  $source"
  puts [format "die     %.2f x %.2f um" $die_width $die_height]

  set rows [$block getRows]
  if { ![llength $rows] } {
    error "$source has no rows"
  }
  set row_height [microns [[[lindex $rows 0] getSite] getHeight]]
  set row_origin [microns [[$block getCoreArea] yMin]]

  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "wce_position" } {
      lappend partitions [list [microns [[$inst getBBox] yMin]] $inst]
    }
  }
  if { [llength $partitions] != 4 } {
    error "[llength $partitions] partitions placed, four expected"
  }
  set partitions [lsort -real -index 0 $partitions]

  # one column, each partition on a row edge, all in R0
  set faults {}
  set x [[[lindex $partitions 0 1] getBBox] xMin]
  foreach item $partitions {
    set inst [lindex $item 1]
    if { [[$inst getBBox] xMin] != $x } {
      lappend faults "[$inst getName] is not in the column at x [format %.2f [microns $x]]"
    }
    if { [$inst getOrient] ne "R0" } {
      lappend faults "[$inst getName] is [$inst getOrient], not R0"
    }
    set rows_up [expr { ([lindex $item 0] - $row_origin) / $row_height }]
    if { abs($rows_up - round($rows_up)) > 1e-6 } {
      lappend faults [format "%s starts %.3f rows above the core, not on a row edge" [$inst getName] $rows_up]
    }
  }
  verdict "partitions in one column in R0 on row edges" $faults

  # channels of at most 40 um, pitch an even number of rows
  set faults {}
  set widths {}
  for { set index 1 } { $index < 4 } { incr index } {
    set lower [[lindex $partitions [expr { $index - 1 }] 1] getBBox]
    set upper [[lindex $partitions $index 1] getBBox]
    set channel [microns [expr { [$upper yMin] - [$lower yMax] }]]
    set pitch [expr { [microns [expr { [$upper yMin] - [$lower yMin] }]] / $row_height }]
    lappend widths [format %.2f $channel]
    if { $channel > 40.0 + 1e-6 } {
      lappend faults [format "channel below %s is %.2f um, over 40 um" [[lindex $partitions $index 1] getName] $channel]
    }
    if { abs($pitch - round($pitch)) > 1e-6 || round($pitch) % 2 != 0 } {
      lappend faults [format "pitch below %s is %.3f rows, not an even whole number" [[lindex $partitions $index 1] getName] $pitch]
    }
  }
  puts "channels [join $widths {, }] um"
  verdict "channels of at most 40 um, pitch an even number of rows" $faults

  # outline
  set faults {}
  set area [expr { $die_width * $die_height }]
  set aspect [expr { $die_height / $die_width }]
  puts [format "outline %.0f um2, aspect %.3f" $area $aspect]
  if { $area > 8600000.0 } {
    lappend faults [format "die area %.0f um2 over 8,600,000" $area]
  }
  if { $aspect < 1.2 || $aspect > 1.4 } {
    lappend faults [format "aspect %.3f outside 1.2 to 1.4" $aspect]
  }
  verdict "outline within 8,600,000 um2 and about 1.3:1" $faults
}

if { [catch { run_checks } message] } {
  puts "check_floorplan: FAIL (cannot run: $message)"
  exit 1
}
if { $failures > 0 } {
  puts "check_floorplan: FAIL ($failures of $checks checks)"
  exit 1
}
puts "check_floorplan: PASS ($checks checks)"
exit 0
