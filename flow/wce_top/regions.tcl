set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width 20.0
set end_width 25.0

# configuration registers beside their partition
# Each position's host-side registers (about 220, with their clock gates)
# drive its cfg_ and rd_ pins. Left to the placer they gather
# near the register file at mid-height, and some 840 wires then run north and
# south along the partitions' east edge. Each set goes into a region just
# east of the strip beside its own partition, so that its wires cross the
# channel straight. The first 25 um past the strip are left to the chain end
# registers, which regions of their own keep beside the partition's scan
# pins, since regions may not overlap. The regions are made after the scan flops have replaced
# the registers, since a replaced register leaves its group.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set region_width 150.0
for { set index 0 } { $index < 4 } { incr index } {
  set partition [$block findInst u_position$index]
  set members {}
  foreach iterm [$partition getITerms] {
    if { ![regexp {^(cfg_|rd_req|rd_addr)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while { $driver ne "" && [[$driver getInst] findITerm CLK] eq "NULL" && [[$driver getInst] findITerm A] ne "NULL" } {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if { $driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL" } {
      continue
    }
    set register [$driver getInst]
    lappend members $register
    set gate [driver_of [[$register findITerm CLK] getNet]]
    if { $gate ne "" && [[$gate getInst] findITerm GATE] ne "NULL" } {
      lappend members [$gate getInst]
    }
  }
  set members [lsort -unique $members]

  set box [$partition getBBox]
  set x_low [expr { [$box xMax] + round(($strip_width + $end_width) * $dbu) }]
  set region [odb::dbRegion_create $block position${index}_host]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [expr { [$box yMin] + round(10.0 * $dbu) }] \
    [expr { $x_low + round($region_width * $dbu) }] [expr { [$box yMax] - round(10.0 * $dbu) }]
  set group [odb::dbGroup_create $region position${index}_host]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] host-side cells of u_position$index in region [$region getName]"
}
