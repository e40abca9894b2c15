# laypnr's own detailed-route options for the metal-only change stage
# The first route of the touched nets leaves antennas alone, since the
# router's cure may add cells; later routes cure them with metal bridges
# only, and the last call checks the routed database without routing.
proc route_touched_nets { report } {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -skip_antennas
}

proc route_with_bridges { report } {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -bridge_antennas
}

proc check_routing { report } {
  detailed_route -check_only -output_drc $report -verbose 1
}
