# antenna cells at the partitions' edges
# In the merged layout a top wire into a partition input, or from a partition
# output onto a gate, joins wiring inside the partition that the router's own
# check knows only by the figures of the abstract. Each partition input gets
# a diode beside its pin, and each gate that a partition drives gets one
# beside it.
set block [ord::get_db_block]
set ::diodes 0

proc add_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set cell [odb::dbInst_create [ord::get_db_block] $master partition_diode_$::diodes]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch false
  [$cell findITerm A] connect $net
  $net setDoNotTouch $kept
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch true
  incr ::diodes
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "wce_position" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && ![[$inst getMaster] isBlock] } {
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antennas: $::diodes diodes beside the partitions' pins and loads"
global_connect
detailed_placement
check_placement -verbose
