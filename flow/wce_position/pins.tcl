set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { double([$die yMax]) / $dbu }]
set middle [expr { $die_height / 2 }]

proc ports { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# clocks and resets at mid-height of the west edge, where the top's spine
# arrives
set clock_pins [ports {clk_smp clk_half rst_smp_n rst_half_n half_phase}]
set_io_pin_constraint -pin_names $clock_pins -group -order \
  -region left:[expr { $middle - 10 }]-[expr { $middle + 10 }]

set_io_pin_constraint -pin_names [ports {smp_* trig}] -region left:*
set_io_pin_constraint -pin_names [ports {seg_* cfg_* sts_* rd_* scan_* test_mode}] -region right:*

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
