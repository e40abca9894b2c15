add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# rows of the top
# TopMetal2 runs along the Metal1 rails and never meets them, so upright
# TopMetal1 straps carry the rails up to it
define_pdn_grid -name core -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.4 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# Turned upright, their Metal4 supply pins run east to west, so TopMetal1
# straps cross them, close enough for the short VDD! pins along the pin edge,
# and join the TopMetal2 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer TopMetal1 -width 2.2 -pitch 20.16 -offset 6.0
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}

# partitions
# their own grid ends in TopMetal1 pins under the TopMetal2 straps
define_pdn_grid -name position -macro -cells wce_position -grid_over_boundary
add_pdn_connect -grid position -layers {TopMetal1 TopMetal2}

pdngen
