source flow/load.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS)/ci_checks.rpt w]
set failures 0
proc verdict { report name faults } {
  upvar failures failures
  if { [llength $faults] == 0 } {
    puts $report "pass  $name"
    return
  }
  incr failures
  puts $report "FAIL  $name: [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts $report "      $fault"
  }
}

# constraints that match nothing, or that the timer refuses
set messages {}
foreach line [split $::sdc_messages "\n"] {
  if { [string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line] } {
    lappend messages $line
  }
}
verdict $report "constraints read without a warning" $messages

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [string trim [sta::redirect_string_end]] "\n"]
# an endpoint that only lacks a hold check, such as a synchronizer's first
# stage under a false hold path, has a setup slack and counts as constrained
set unconstrained {}
foreach line $lines {
  set name [string trim $line]
  if { $name eq "" || [llength [split $name]] > 1 } {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if { [llength $endpoint] == 0 } {
    set endpoint [get_ports -quiet $name]
  }
  if { [llength $endpoint] == 1 } {
    set slack [get_property $endpoint slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e30 } {
      continue
    }
  }
  lappend unconstrained $name
}
verdict $report "no unconstrained endpoint" $unconstrained

# macros placed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED PLACED } } {
    lappend illegal "$name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  lappend illegal "no macro found"
}
verdict $report "macros legal" $illegal

# every supply pin on a supply net of its kind, and each grid connected
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net } message] } {
    lappend unconnected "$net grid: $message"
  }
}
verdict $report "supplies connected" $unconnected

close $report
if { $failures > 0 } {
  puts "checks: $failures failed, see $::env(REPORTS)/ci_checks.rpt"
  exit 1
}
