# cells by kind, for the stage's report
proc report_cells { file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {}
  array set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -regexp -- $name {
      {^RM_} { set kind memory }
      {^sg13g2_s?dfrbp} { set kind register }
      {^sg13g2_buf_} { set kind buffer }
      {^sg13g2_inv_} { set kind inverter }
      {^sg13g2_dlygate} { set kind delay }
      {^sg13g2_(fill|decap)} { set kind filler }
      {^sg13g2_(tiehi|tielo|antennanp)} { set kind "tie or antenna" }
      default { set kind logic }
    }
    if { [$inst isPhysicalOnly] && $kind ne "filler" } {
      set kind filler
    }
    incr count($kind)
    set area($kind) [expr { [info exists area($kind)] ? $area($kind) : 0.0 }]
    set area($kind) [expr { $area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set cells 0
  set cell_area 0.0
  set out [open $file w]
  puts $out [format "%-16s%10s%14s" kind cells area_um2]
  foreach kind [lsort [array names count]] {
    puts $out [format "%-16s%10d%14.1f" $kind $count($kind) $area($kind)]
    if { $kind ni { memory filler } } {
      incr cells $count($kind)
      set cell_area [expr { $cell_area + $area($kind) }]
    }
  }
  set buffers [expr { [info exists count(buffer)] ? $count(buffer) : 0 }]
  set buffer_area [expr { [info exists area(buffer)] ? $area(buffer) : 0.0 }]
  puts $out [format "%-16s%10d%14.1f" cells $cells $cell_area]
  puts $out [format "%-16s%10d%14.1f" "without buffers" [expr { $cells - $buffers }] [expr { $cell_area - $buffer_area }]]
  close $out
}
