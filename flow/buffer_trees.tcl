# buffer trees on scan enable and resets
# Every net with more loads than tree_threshold, nine in ten of them or more
# scan enable or asynchronous set and reset pins, gets a tree of buffers by location, eight
# loads a buffer. Its buffers and nets are then kept from repair, which
# otherwise strings such a net into a long chain of buffers and inverters and
# sizes them down.
set block [ord::get_db_block]
set tree_threshold 64
set tree_fanout 8
set tree_pins {SCE RESET_B SET_B}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# loads split in halves across the longer side until each group holds at
# most size of them; a group is a list of {iterm x y}
proc split_loads { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr { ([llength $loads] + $size - 1) / $size }]
  set cut [expr { (($groups + 1) / 2) * $size }]
  return [concat [split_loads [lrange $sorted 0 [expr { $cut - 1 }]] $size] [split_loads [lrange $sorted $cut end] $size]]
}

proc load_location { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { master net group name } {
  set block [ord::get_db_block]
  set x [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])) }]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# the driver keeps one load, a root buffer, and its own net stays open to
# repair
proc build_tree { net fanout } {
  set name [$net getName]
  set base "tree_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set loads [lmap iterm [net_loads $net] { load_location $iterm }]
  set buffers 0
  set level 0
  while { [llength $loads] > $fanout } {
    set master [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]
    set next {}
    foreach group [split_loads $loads $fanout] {
      lappend next [add_buffer [[ord::get_db] findMaster $master] $net $group "${base}_$buffers"]
      incr buffers
    }
    set loads $next
    incr level
  }
  add_buffer [[ord::get_db] findMaster sg13g2_buf_16] $net $loads "${base}_root"
  incr buffers
  foreach buffer [[ord::get_db_block] getInsts] {
    if { [string match "${base}_*_buffer" [$buffer getName]] } {
      $buffer setDoNotTouch true
      [[$buffer findITerm X] getNet] setDoNotTouch true
    }
  }
  puts "buffer tree: $name, $buffers buffers in [expr { $level + 1 }] levels"
}

set tree_nets {}
foreach net [$block getNets] {
  set loads [net_loads $net]
  if { [$net getSigType] ne "SIGNAL" || [llength $loads] <= $tree_threshold } {
    continue
  }
  set controls [lsearch -all -exact [lmap iterm $loads { expr { [[$iterm getMTerm] getName] in $tree_pins } }] 1]
  if { [llength $controls] >= 0.9 * [llength $loads] } {
    lappend tree_nets $net
  }
}
foreach net $tree_nets {
  build_tree $net $tree_fanout
}
global_connect
