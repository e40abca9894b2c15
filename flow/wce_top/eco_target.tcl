source flow/load.tcl

# target netlist of the change: the changed design as synthesized, with the
# scan structure of the released layout
# Registers take the released scan twin and chain order, and the chain end
# registers and scan outputs are joined as the release has them, so that the
# target differs from the released layout only where the RTL changed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc net_of { source } {
  set block [ord::get_db_block]
  lassign $source kind name pin
  if { $kind eq "port" } {
    return [[$block findBTerm $name] getNet]
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [tie_cell $name $pin]
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} "${name}_$pin" _]]
    $iterm connect $net
  }
  return $net
}

# tie cells of the chain end registers, which synthesis does not make
proc tie_cell { name pin } {
  if { $pin ne "L_HI" } {
    error "eco: source $name/$pin is not in the changed netlist"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_tiehi] $name]
  puts "eco: tie cell $name added"
  return $inst
}

# an input pin or port leaves its tie net, and a tie cell left without loads
# goes
proc release_tie { net } {
  if { $net eq "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc swap { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach { pin net } $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

set stream [open $::env(ECO_SCAN_TABLE)]
set entries {}
while { [gets $stream line] >= 0 } {
  lappend entries $line
}
close $stream

# registers first, so that every source of the chains exists
set released [dict create]
set swapped 0
foreach entry $entries {
  if { [lindex $entry 0] ne "register" } {
    continue
  }
  lassign $entry kind name master - test_input - test_enable
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: register $name of the release is not in the changed netlist"
  }
  dict set released $name 1
  if { [[$inst getMaster] getName] ne $master } {
    set inst [swap $inst $master]
    incr swapped
  }
}
foreach entry $entries {
  if { [lindex $entry 0] ne "register" } {
    continue
  }
  lassign $entry kind name master - test_input - test_enable
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect [net_of $test_input]
  [$inst findITerm SCE] connect [net_of $test_enable]
}

# chain end registers
set ends 0
foreach entry $entries {
  if { [lindex $entry 0] ne "end" } {
    continue
  }
  set name [lindex $entry 1]
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 2]] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$inst findITerm Q] connect $output
  foreach { pin source } [lrange $entry 3 end] {
    if { $pin ne "Q" } {
      [$inst findITerm $pin] connect [net_of $source]
      continue
    }
    foreach load $source {
      lassign $load kind load_name load_pin
      if { $kind eq "port" } {
        set bterm [$block findBTerm $load_name]
        set tied [$bterm getNet]
        $bterm disconnect
        release_tie $tied
        $bterm connect $output
      } else {
        set iterm [[$block findInst $load_name] findITerm $load_pin]
        set tied [$iterm getNet]
        $iterm disconnect
        release_tie $tied
        $iterm connect $output
      }
    }
  }
  incr ends
}

# scan outputs of the top's chains
foreach entry $entries {
  if { [lindex $entry 0] ne "output" } {
    continue
  }
  lassign $entry kind name source
  if { [lindex $source 0] eq "pin" && [regexp {^scan_(entry|exit)_} [lindex $source 1]] } {
    continue
  }
  set bterm [$block findBTerm $name]
  set tied [$bterm getNet]
  $bterm disconnect
  release_tie $tied
  $bterm connect [net_of $source]
}

# registers that the release does not have keep the synthesized cell, and
# the change stage puts them on a chain
set added {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] && ![dict exists $released [$inst getName]] && ![regexp {^scan_(entry|exit)_} [$inst getName]] } {
    lappend added [$inst getName]
  }
}
puts "eco: $swapped registers take their released scan twin, $ends chain end registers"
puts "eco: registers new in the changed design: [llength $added]"
foreach name [lsort $added] {
  puts "eco: new register $name"
}
write_verilog $::env(ECO_TARGET)
