source flow/load.tcl
# scan structure of the released layout, as a table for the target netlist
# Each line names a scan connection by the register, port or block pin that
# drives it, traced back through buffers and delay cells, since only those
# names are shared with the synthesized netlist.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc source_of { net } {
  set inverted 0
  for { set step 0 } { $step < 64 } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [polarity [list port [$bterm getName]] $inverted]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      error "eco: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] } {
      if { $kind eq "inv" } {
        set inverted [expr { !$inverted }]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [polarity [list pin [$inst getName] [[$driver getMTerm] getName]] $inverted]
  }
  error "eco: no source found within 64 cells"
}

# a scan connection through an odd number of inverters has no twin in the
# synthesized netlist
proc polarity { source inverted } {
  if { $inverted } {
    error "eco: inverted scan connection from $source"
  }
  return $source
}

proc loads_of { net { inverted 0 } } {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [polarity [list port [$bterm getName]] $inverted]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] } {
      set output [[$inst findITerm [expr { $kind eq "inv" ? "Y" : "X" }]] getNet]
      lappend loads {*}[loads_of $output [expr { $kind eq "inv" ? !$inverted : $inverted }]]
    } elseif { $master ne "sg13g2_antennanp" } {
      lappend loads [polarity [list pin [$inst getName] [[$iterm getMTerm] getName]] $inverted]
    }
  }
  return $loads
}

set table [open $::env(ECO_SCAN_TABLE) w]
set registers 0
set ends 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^sg13g2_sdfrbpq?_[0-9]+$} $master] } {
    puts $table [list register $name $master SCD [source_of [[$inst findITerm SCD] getNet]] SCE [source_of [[$inst findITerm SCE] getNet]]]
    incr registers
  } elseif { [regexp {^scan_(entry|exit)_[0-9]+$} $name] } {
    set pins {}
    foreach pin {D CLK RESET_B} {
      lappend pins $pin [source_of [[$inst findITerm $pin] getNet]]
    }
    puts $table [list end $name $master {*}$pins Q [loads_of [[$inst findITerm Q] getNet]]]
    incr ends
  }
}

# scan outputs of the top's own chains
for { set index 0 } { $index < 12 } { incr index } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  puts $table [list output "scan_out\[$index\]" [source_of $net]]
}
close $table
puts "eco: scan table with $registers scan registers and $ends chain end registers"
