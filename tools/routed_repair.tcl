# laypnr repairs setup, hold and limits on extracted wires, and routes and
# extracts again after each round
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS)/5_route_drc.rpt]
