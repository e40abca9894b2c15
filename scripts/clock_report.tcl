set check clock_report
source scripts/flat_load.tcl

set insertion_limit 5.1
set skew_limit 0.6
set crossing_paths 500
set domain_paths 20

# nominal trees
# Skew and insertion delay are those of the trees, so the derates of the
# constraints are taken off in this session.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# trees
# In shift all four trees carry test_clk. A clock generated at each root mux
# names the tree that a register hangs from, so that paths between trees show
# as crossings; each has test_clk's waveform and arrival.
set roots { smp half qtr hclk }
if { $mode eq "func" } {
  set trees { clk_smp clk_half clk_qtr hclk }
  set synchronous { clk_smp clk_half clk_qtr }
} else {
  set trees {}
  foreach root $roots {
    create_generated_clock -name test_clk_$root -source [get_ports test_clk] -master_clock test_clk -combinational \
      [get_pins u_clocks.u_${root}_mux.u_mux/X]
    lappend trees test_clk_$root
  }
  set synchronous { test_clk_smp test_clk_half test_clk_qtr }
  set_propagated_clock [all_clocks]
}

# registers at the root
# The divider's registers hang from the root muxes' outputs, ahead of the
# trees, by design. They are listed apart and left out of the limits.
set root_nets {}
foreach root $roots {
  lappend root_nets [get_full_name [get_nets -of_objects [get_pins u_clocks.u_${root}_mux.u_mux/X]]]
}

# arrival at every register and memory clock pin
# A register is timed on the rising edge of its clock pin, from the rising
# edge of its clock.
set arrival {}
set kind {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found 0
  foreach { match clock early late } [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    if { [lsearch -exact $trees $clock] < 0 } {
      continue
    }
    dict set arrival $name $clock [expr { ($early + $late) / 2.0 }]
    set found 1
  }
  if { !$found } {
    if { [regexp {\((\S+) v\) r -?[0-9]} $text] } {
      fail "$name takes its rising edge from a falling clock edge, which this report does not handle"
    }
    continue
  }
  set instance [get_cells -of_objects $pin]
  set type [expr { [get_property $instance is_memory] ? "memory" : "register" }]
  if { [lsearch -exact $root_nets [get_full_name [get_nets -of_objects $pin]]] >= 0 } {
    set type root
  }
  dict set kind $name $type
  dict lappend pins_of [get_full_name $instance] $name
}
if { ![dict size $arrival] } {
  fail "no register reached by a clock"
}

# pairs of registers joined by a path
# Between two trees every path to an endpoint counts, up to a bound that
# fails the report when reached. Within a tree the worst setup and hold paths
# to each endpoint give the pairs, as many of each as domain_paths.
proc launch_pin { end clock } {
  set start [get_property $end startpoint]
  set name [get_full_name $start]
  if { [dict exists $::arrival $name $clock] } {
    return $name
  }
  if { [get_property $start is_port] } {
    return ""
  }
  set instance [get_full_name [get_cells -of_objects $start]]
  if { ![dict exists $::pins_of $instance] } {
    return ""
  }
  set port [string index [lindex [split $name /] end] 0]
  set candidates {}
  set same_port {}
  foreach pin [dict get $::pins_of $instance] {
    if { [dict exists $::arrival $pin $clock] } {
      lappend candidates $pin
      if { [string index [lindex [split $pin /] end] 0] eq $port } {
        lappend same_port $pin
      }
    }
  }
  # a memory launches from the clock of the port whose output it is
  if { [llength $candidates] > 1 } {
    set candidates $same_port
  }
  if { [llength $candidates] != 1 } {
    fail "cannot tell which clock pin launches from $name"
  }
  return [lindex $candidates 0]
}

set pairs {}
foreach from $trees {
  foreach to $trees {
    set limit [expr { $from eq $to ? $domain_paths : $crossing_paths }]
    foreach side { max min } {
      set count {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                     -group_path_count 100000000 -endpoint_path_count $limit -unique_paths_to_endpoint] {
        if { [get_name [get_property $end startpoint_clock]] ne $from || [get_name [get_property $end endpoint_clock]] ne $to } {
          continue
        }
        set capture [get_property $end endpoint_clock_pin]
        if { $capture eq "" } {
          continue
        }
        set capture [get_full_name $capture]
        dict incr count $capture
        if { ![dict exists $arrival $capture $to] } {
          continue
        }
        set launch [launch_pin $end $from]
        if { $launch ne "" } {
          dict set pairs [list $launch $from $capture $to] 1
        }
      }
      if { $from ne $to } {
        dict for { capture paths } $count {
          if { $paths >= $limit } {
            fail "$limit or more paths from $from end at $capture, so its launching registers may be missed"
          }
        }
      }
    }
  }
}

# insertion delay and skew by clock
set report [open $folder/clock_${mode}_$corner.rpt w]
proc out { {line ""} } {
  puts $line
  puts $::report $line
}
out "Clock arrival, mode $mode, corner $corner_name"
out ""
foreach source $sources {
  out "  $source"
}
out ""
out "Arrival is the clock's rising edge at a register or memory clock pin, from the clock's source port, without derates."
out "Skew is the latest minus the earliest arrival over every register and memory clock pin of a clock, both levels"
out "together. Skew of registers joined by a path, reported beside it, takes the pairs of the $domain_paths worst setup"
out "and hold paths to each endpoint."
out ""

set missed {}
set summary {}
foreach tree [concat $trees [expr { $mode eq "shift" ? "test_clk" : "" }]] {
  set members [expr { $tree eq "test_clk" ? $trees : [list $tree] }]
  set times {}
  set root_times {}
  set counts { register 0 memory 0 spare 0 }
  dict for { pin clocks } $arrival {
    foreach member $members {
      if { ![dict exists $clocks $member] } {
        continue
      }
      set type [dict get $kind $pin]
      if { $type eq "root" } {
        lappend root_times [dict get $clocks $member]
      } else {
        lappend times [list [dict get $clocks $member] $pin]
        dict incr counts $type
        if { [regexp {(^|/)spare_(top|position)_[0-9]+_} $pin] } {
          dict incr counts spare
        }
      }
    }
  }
  if { ![llength $times] } {
    fail "$tree reaches no register"
  }
  set times [lsort -real -index 0 $times]
  set values [lmap item $times { lindex $item 0 }]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]

  # skew of registers joined by a path
  set related 0.0
  set related_pair "-"
  set root_related 0.0
  set root_pair "-"
  dict for { key unused } $pairs {
    lassign $key launch from capture to
    if { [lsearch -exact $members $from] < 0 || [lsearch -exact $members $to] < 0 } {
      continue
    }
    if { [llength $members] == 1 && $from ne $to } {
      continue
    }
    set difference [expr { abs([dict get $arrival $launch $from] - [dict get $arrival $capture $to]) }]
    if { [dict get $kind $launch] eq "root" || [dict get $kind $capture] eq "root" } {
      if { $difference > $root_related } {
        set root_related $difference
        set root_pair "$launch -> $capture"
      }
    } elseif { $difference > $related } {
      set related $difference
      set related_pair "$launch -> $capture"
    }
  }

  out "$tree: [dict get $counts register] register ([dict get $counts spare] of them spare) and [dict get $counts memory] memory clock pins"
  out [format "  insertion delay  min %.3f  mean %.3f  max %.3f ns  (limit %.1f)  %s" [lindex $low 0] $mean [lindex $high 0] \
    $insertion_limit [expr { [lindex $high 0] > $insertion_limit ? "FAIL" : "pass" }]]
  out "    earliest [lindex $low 1], latest [lindex $high 1]"
  set spread [expr { [lindex $high 0] - [lindex $low 0] }]
  out [format "  skew, latest minus earliest  %.3f ns  (limit %.1f)  %s" $spread $skew_limit \
    [expr { $spread > $skew_limit ? "FAIL" : "pass" }]]
  out [format "  skew of registers joined by a path  %.3f ns" $related]
  out "    $related_pair"
  if { [llength $root_times] } {
    out [format "  %d registers at the root, %.3f to %.3f ns, not counted above; their widest pair %.3f ns" \
      [llength $root_times] [tcl::mathfunc::min {*}$root_times] [tcl::mathfunc::max {*}$root_times] $root_related]
    out "    $root_pair"
  }
  out ""
  if { [lindex $high 0] > $insertion_limit } {
    lappend missed "insertion delay of $tree"
  }
  if { $spread > $skew_limit } {
    lappend missed "skew within $tree"
  }
  lappend summary [format "%s %.2f/%.2f/%.2f" $tree [lindex $high 0] $spread $related]
}

# arrival at inter-domain registers
# Each register gets one row for each other clock it talks to, with the
# partner whose arrival differs most.
set rows {}
dict for { key unused } $pairs {
  lassign $key launch from capture to
  if { $from eq $to } {
    continue
  }
  set launch_time [dict get $arrival $launch $from]
  set capture_time [dict get $arrival $capture $to]
  foreach own [list $launch $capture] clock [list $from $to] time [list $launch_time $capture_time] \
          partner [list $capture $launch] other [list $to $from] other_time [list $capture_time $launch_time] {
    set difference [expr { $time - $other_time }]
    set row_key [list $own $other]
    if { [dict exists $rows $row_key] && abs([lindex [dict get $rows $row_key] 4]) >= abs($difference) } {
      continue
    }
    dict set rows $row_key [list $own $clock $time $other $difference $other_time $partner]
  }
}
set table {}
set failures 0
dict for { row_key row } $rows {
  lassign $row own clock time other difference other_time partner
  if { [dict get $kind $own] eq "root" || [dict get $kind $partner] eq "root" } {
    set result root
  } elseif { [lsearch -exact $synchronous $clock] >= 0 && [lsearch -exact $synchronous $other] >= 0 } {
    set result [expr { abs($difference) > $skew_limit ? "FAIL" : "pass" }]
    if { $result eq "FAIL" } {
      incr failures
    }
  } else {
    set result [expr { $mode eq "func" ? "async" : "listed" }]
  }
  lappend table [list [format %.4f [expr { abs($difference) }]] $own $clock $time $other $other_time $difference $result $partner]
}
set table [lsort -real -decreasing -index 0 $table]
if { ![llength $table] } {
  fail "no path between two clocks found"
}

set columns "%-64s %-14s %8s  %-14s %8s %8s  %-6s %s"
set stream [open $folder/clock_arrival_${mode}_$corner.rpt w]
puts $stream "Clock arrival at inter-domain registers, mode $mode, corner $corner_name"
puts $stream ""
foreach source $sources {
  puts $stream "  $source"
}
puts $stream ""
puts $stream "Arrival in ns from the clock's source port, without derates. The difference is this register's arrival minus"
puts $stream "the other side's, for the partner whose arrival differs most. Pairs of clk_smp, clk_half and clk_qtr trees are"
puts $stream "held to $skew_limit ns. hclk is asynchronous in func and its crossings are listed without a limit, as are those"
puts $stream "of the hclk tree in shift. Pairs with a register at the root are marked root."
puts $stream ""
puts $stream [format $columns register clock arrival "other clock" arrival difference result partner]
foreach entry $table {
  lassign $entry magnitude own clock time other other_time difference result partner
  puts $stream [format $columns $own $clock [format %.3f $time] $other [format %.3f $other_time] [format %+.3f $difference] $result $partner]
}
close $stream

# summary of crossings
out "Inter-domain registers: [llength $table] rows in clock_arrival_${mode}_$corner.rpt"
foreach from $trees {
  foreach to $trees {
    set widest ""
    set count 0
    foreach entry $table {
      if { [lindex $entry 2] eq $from && [lindex $entry 4] eq $to } {
        incr count
        if { $widest eq "" || [lindex $entry 0] > $widest } {
          set widest [lindex $entry 0]
        }
      }
    }
    if { $count } {
      out [format "  %-14s with %-14s %5d registers, widest difference %.3f ns" $from $to $count $widest]
    }
  }
}
out ""
out "Widest entries held to the limit"
out [format $columns register clock arrival "other clock" arrival difference result partner]
set shown 0
foreach entry $table {
  lassign $entry magnitude own clock time other other_time difference result partner
  if { $result ni { pass FAIL } || $shown >= 10 } {
    continue
  }
  out [format $columns $own $clock [format %.3f $time] $other [format %.3f $other_time] [format %+.3f $difference] $result $partner]
  incr shown
}
out ""
close $report

# verdict
if { $failures } {
  lappend missed "$failures inter-domain registers over $skew_limit ns"
}
if { [llength $missed] } {
  puts "$check $mode $corner: FAIL [join $missed {, }]"
  exit 1
}
puts "$check $mode $corner: PASS insertion/skew/joined-pair skew [join $summary {, }] ns, [llength $table] inter-domain rows"
