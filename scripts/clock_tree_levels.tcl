source flow/load.tcl
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst $::env(ROOT_INST)]
if { $root eq "NULL" } {
  error "clock_tree_levels: no instance $::env(ROOT_INST)"
}

# the tree below the root cell, one level of buffers and inverters at a time
# Arrival is the late rising edge at the cells' inputs, so at an inverted
# level it is the edge that started half a period earlier.
set nets [list [[$root findITerm X] getNet]]
set level 0
while { [llength $nets] > 0 } {
  set next {}
  set cells 0
  set sinks 0
  set arrivals {}
  set places {}
  set masters [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
        incr sinks
        continue
      }
      incr cells
      dict incr masters $master
      lappend next [[$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
      lappend arrivals [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      lappend places [expr { [lindex [$inst getLocation] 0] / double($dbu) }]
    }
  }
  set text [format "level %2d: %3d nets, %3d cells, %3d other sinks" $level [llength $nets] $cells $sinks]
  if { $cells > 0 } {
    append text [format ", arrival %.3f to %.3f ns, x %.0f to %.0f um," \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
    dict for {master count} $masters {
      append text " $count $master"
    }
  }
  puts $text
  set nets $next
  incr level
}
