# every flop becomes its scan twin, with the test enable on scan_en and the
# test input on its own output until the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set twin [$db findMaster [regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "scan_q_$swapped"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"
