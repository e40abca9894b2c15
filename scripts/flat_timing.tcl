set check flat_timing
set folder $::env(FLAT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set view [expr { [info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "flat" }]
set boundary_pattern { u_position*/* }

# worst slack and total negative slack of the checks a clock captures
proc clock_slacks { clock side } {
  set worst ""
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  set total 0.0
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 10000000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr { $total + [get_property $end slack] }]
  }
  return [list $worst $total]
}

# worst slack and total negative slack of paths between registers, or of
# paths from or to a port
proc path_slacks { kind side } {
  if { $kind eq "register" } {
    set groups [list -from [all_registers -cells]]
  } else {
    set groups [list -from [all_inputs] -to [all_outputs]]
  }
  set worst ""
  set total 0.0
  foreach { direction objects } $groups {
    foreach end [find_timing_paths $direction $objects -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if { $kind eq "register" && [get_property [get_property $end endpoint] is_port] } {
        continue
      }
      set slack [get_property $end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    foreach end [find_timing_paths $direction $objects -path_delay $side -group_path_count 10000000 \
                   -endpoint_path_count 1 -slack_max 0.0] {
      if { $kind eq "register" && [get_property [get_property $end endpoint] is_port] } {
        continue
      }
      set total [expr { $total + [get_property $end slack] }]
    }
  }
  return [list $worst $total]
}

# worst slack of the paths through each partition pin
proc boundary_slacks {} {
  set slacks {}
  foreach pin [get_pins $::boundary_pattern] {
    set row {}
    foreach side { max min } {
      set worst ""
      foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend row $worst
    }
    dict set slacks [get_full_name $pin] $row
  }
  return $slacks
}

proc compare_slack { first second } {
  expr { [get_property $first slack] < [get_property $second slack] ? -1 : 1 }
}

proc number { value } {
  if { $value eq "" } {
    return "-"
  }
  format %.3f $value
}

# the top on the partition's Liberty view
# This session writes the figures that the flat session compares with.
if { $view eq "liberty" } {
  proc fail { message } {
    puts "$::check $::mode $::corner: FAIL (Liberty view) $message"
    exit 1
  }
  set view_library [glob -nocomplain $::env(FLAT_VIEW_DIR)/wce_position_${corner}_*.lib]
  if { [llength $view_library] != 1 } {
    fail "no single Liberty view of the partition at $corner in $::env(FLAT_VIEW_DIR)"
  }
  set libraries [concat $::env(FLAT_[string toupper $corner]_LIBS) $view_library]
  set sdc [expr { [info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/wce_top_$mode.sdc" }]
  foreach file [list $folder/wce_top.v $folder/wce_top_$corner.spef $sdc {*}$libraries] {
    if { ![file readable $file] } {
      fail "missing $file"
    }
  }
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_verilog $folder/wce_top.v
  if { [link_design -no_black_boxes wce_top] eq "0" } {
    fail "the top does not link on the partition's view"
  }
  if { [get_property [get_cells u_position0] ref_name] ne "wce_position" || [get_property [get_cells u_position0] is_hierarchical] } {
    fail "u_position0 is not the partition's Liberty cell"
  }
  read_spef $folder/wce_top_$corner.spef
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $folder/wce_top_$corner.spef

  set stream [open $folder/liberty_${mode}_$corner.tsv w]
  puts $stream "source\t$view_library ([clock format [file mtime $view_library] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $stream "clock\t$name\t[join [concat [clock_slacks $name max] [clock_slacks $name min]] \t]"
  }
  puts $stream "ports\t[join [concat [path_slacks port max] [path_slacks port min]] \t]"
  dict for { pin row } [boundary_slacks] {
    puts $stream "pin\t$pin\t[join $row \t]"
  }
  close $stream
  puts "$check $mode $corner: Liberty view figures written"
  exit 0
}

source scripts/flat_load.tcl
set report [open $folder/flat_${mode}_$corner.rpt w]
proc out { {line ""} } {
  puts $line
  puts $::report $line
}
out "Flat timing, mode $mode, corner $corner_name"
out ""
foreach source $sources {
  out "  $source"
}
out ""

# the top's own timing on the partition's view
set view_figures $folder/liberty_${mode}_$corner.tsv
if { ![file readable $view_figures] } {
  fail "no figures of the Liberty view in $view_figures"
}
set stream [open $view_figures]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    source { set view_source [lindex $fields 1] }
    clock { dict set view_clocks [lindex $fields 1] [lrange $fields 2 end] }
    ports { set view_ports [lrange $fields 1 end] }
    pin { dict set view_pins [lindex $fields 1] [lrange $fields 2 end] }
    default { fail "unparsed line in $view_figures: $line" }
  }
}
close $stream

# slack by clock
out "Slack by capturing clock (ns), all paths, flat against the top on the partition's Liberty view"
out ""
out [format "%-10s %9s %9s %9s %9s   %9s %9s %9s %9s" clock "setup WNS" "TNS" "hold WNS" "TNS" "view WNS" "TNS" "view hold" "TNS"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flat [concat [clock_slacks $name max] [clock_slacks $name min]]
  set other [expr { [dict exists $view_clocks $name] ? [dict get $view_clocks $name] : {"" "" "" ""} }]
  out [format "%-10s %9s %9s %9s %9s   %9s %9s %9s %9s" $name {*}[lmap value [concat $flat $other] { number $value }]]
}
out ""

# register paths and port paths
# Port budgets count from the mean clock arrival at the top's own registers.
# Flat, the constraints take the mean over the registers of both levels, so
# port paths are judged in the top's own timing on the partition's view and
# only listed here.
if { ![info exists view_ports] } {
  fail "no port figures in $view_figures"
}
set registers [concat [path_slacks register max] [path_slacks register min]]
set ports [concat [path_slacks port max] [path_slacks port min]]
if { [lindex $registers 0] eq "" || [lindex $registers 2] eq "" } {
  fail "no path between registers timed"
}
out [format "%-34s %9s %9s %9s %9s" "" "setup WNS" "TNS" "hold WNS" "TNS"]
out [format "%-34s %9s %9s %9s %9s" "register paths, flat" {*}[lmap value $registers { number $value }]]
out [format "%-34s %9s %9s %9s %9s" "port paths, flat (listed)" {*}[lmap value $ports { number $value }]]
out [format "%-34s %9s %9s %9s %9s" "port paths, top on the view" {*}[lmap value $view_ports { number $value }]]
set failed {}
foreach values [list $registers $view_ports] paths { "register paths" "port paths" } {
  foreach index { 0 2 } side { setup hold } {
    set value [lindex $values $index]
    if { $value ne "" && $value < 0 } {
      lappend failed "$side of $paths"
    }
  }
}
out ""

# worst paths, all and across a partition boundary
set boundary [get_pins $boundary_pattern]
foreach through [list {} $boundary] where { "" " across a partition boundary" } {
  foreach side { max min } title { setup hold } {
    out "Worst $title paths$where"
    out ""
    out [format "%8s  %-60s  %s" slack startpoint endpoint]
    set options [expr { [llength $through] ? [list -through $through] : {} }]
    set ends [find_timing_paths {*}$options -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    foreach end [lrange [lsort -command compare_slack $ends] 0 9] {
      out [format "%8.3f  %-60s  %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    out ""
  }
}

# boundary pins, flat against the view
out "Partition pins, worst slack through each, flat against the Liberty view (ns)"
out ""
set flat_pins [boundary_slacks]
foreach side { setup hold } index { 0 1 } {
  set differences {}
  dict for { pin row } $flat_pins {
    set flat [lindex $row $index]
    if { $flat eq "" || ![dict exists $view_pins $pin] } {
      continue
    }
    set other [lindex [dict get $view_pins $pin] $index]
    if { $other eq "" } {
      continue
    }
    lappend differences [list [expr { $other - $flat }] $pin $flat $other]
  }
  if { ![llength $differences] } {
    fail "no partition pin timed in both views"
  }
  set values [lmap item $differences { lindex $item 0 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  out [format "%s: %d pins, view minus flat mean %.3f, from %.3f to %.3f" $side [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  out [format "  %-40s %9s %9s %9s" "pins where the view is most optimistic" flat view difference]
  foreach item [lrange [lsort -real -decreasing -index 0 $differences] 0 4] {
    lassign $item difference pin flat other
    out [format "  %-40s %9.3f %9.3f %9.3f" $pin $flat $other $difference]
  }
}
out "  view: $view_source"
out ""

# full paths
out "Worst setup and hold paths across a partition boundary, in full"
close $report
report_checks -through $boundary -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 3 >> $folder/flat_${mode}_$corner.rpt
report_checks -through $boundary -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 3 >> $folder/flat_${mode}_$corner.rpt

# verdict
set figures [format "registers setup WNS %s TNS %s, hold WNS %s TNS %s ns; ports on the view setup %s, hold %s ns" \
  {*}[lmap value [concat $registers [lindex $view_ports 0] [lindex $view_ports 2]] { number $value }]]
if { [llength $failed] } {
  puts "$check $mode $corner: FAIL $figures; negative slack in [join $failed {, }]"
  exit 1
}
puts "$check $mode $corner: PASS $figures"
