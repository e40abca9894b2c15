# statements of a metal-only change, one a line, with # starting a comment;
# names are the database's, and an instance and its pin are joined by the
# last "/"
#   net NAME                        a new net, for a pin that has none
#   connect INST/PIN NET            the pin leaves its net, if any, for NET
#   connect INST/PIN to INST/PIN    the same, onto the net of the second pin
#   disconnect INST/PIN             the pin is left open
#   retire INST TIE/PIN             every input of INST onto the net of the tie
#                                   cell's output, every output left open
# One line that does not parse, or one name that the database lacks, refuses
# the whole patch.

proc metal_patch_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    # names as a netlist writes them, without the escapes that the database keeps
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc metal_patch_pin { block text } {
  set slash [string last / $text]
  if { $slash <= 0 || $slash == [string length $text] - 1 } {
    return [list "" "$text is not INST/PIN"]
  }
  set name [string range $text 0 [expr { $slash - 1 }]]
  set pin [string range $text [expr { $slash + 1 }] end]
  set inst [metal_patch_inst $block $name]
  if { $inst eq "NULL" } {
    return [list "" "no instance $name"]
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return [list "" "[[$inst getMaster] getName] $name has no pin $pin"]
  }
  if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    return [list "" "$text is a supply pin"]
  }
  return [list $iterm ""]
}

proc metal_patch_net { block name declared } {
  if { [dict exists $declared $name] } {
    return ""
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    return "no net $name"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    return "$name is a supply net"
  }
  return ""
}

# the patch as a list of statements {line op names...}, names checked
proc metal_patch_read { path block } {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set statements {}
  set faults {}
  set declared [dict create]
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if { $text eq "" } {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set op [lindex $words 0]
    set count [llength $words]
    set fault ""
    switch -- $op {
      net {
        if { $count != 2 } {
          set fault "unparsed: $line"
        } elseif { [$block findNet [lindex $words 1]] ne "NULL" || [dict exists $declared [lindex $words 1]] } {
          set fault "net [lindex $words 1] exists already"
        } else {
          dict set declared [lindex $words 1] 1
        }
      }
      connect {
        if { $count == 3 } {
          lassign [metal_patch_pin $block [lindex $words 1]] iterm fault
          if { $fault eq "" } {
            set fault [metal_patch_net $block [lindex $words 2] $declared]
          }
        } elseif { $count == 4 && [lindex $words 2] eq "to" } {
          lassign [metal_patch_pin $block [lindex $words 1]] iterm fault
          if { $fault eq "" } {
            lassign [metal_patch_pin $block [lindex $words 3]] iterm fault
          }
        } else {
          set fault "unparsed: $line"
        }
      }
      disconnect {
        if { $count != 2 } {
          set fault "unparsed: $line"
        } else {
          lassign [metal_patch_pin $block [lindex $words 1]] iterm fault
        }
      }
      retire {
        if { $count != 3 } {
          set fault "unparsed: $line"
        } elseif { [metal_patch_inst $block [lindex $words 1]] eq "NULL" } {
          set fault "no instance [lindex $words 1]"
        } elseif { [[[metal_patch_inst $block [lindex $words 1]] getMaster] isBlock] } {
          set fault "[lindex $words 1] is a block"
        } else {
          lassign [metal_patch_pin $block [lindex $words 2]] iterm fault
          if { $fault eq "" } {
            set tie [$iterm getInst]
            if { ![$iterm isOutputSignal] || [llength [lmap other [$tie getITerms] { expr { [$other isInputSignal] ? $other : [continue] } }]] > 0 } {
              set fault "[lindex $words 2] is not the output of a tie cell"
            }
          }
        }
      }
      default {
        set fault "unparsed: $line"
      }
    }
    if { $fault ne "" } {
      lappend faults "line $number: $fault"
    } else {
      lappend statements [concat $number $words]
    }
  }
  foreach fault $faults {
    puts "metal_patch: $path $fault"
  }
  if { [llength $faults] > 0 } {
    error "metal_patch: $path refused, [llength $faults] faults"
  }
  if { [llength $statements] == 0 } {
    error "metal_patch: $path holds no statement"
  }
  return $statements
}
