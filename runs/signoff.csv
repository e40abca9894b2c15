name,figure,value
wce_position_160,bench_fit_cycles_per_segment,128
wce_position_160,cell_area_um2,458152
wce_position_160,core_area_um2,1.19678e+06
wce_position_160,die_area_um2,1.24838e+06
wce_position_160,excepted_endpoints,444
wce_position_160,exceptions,5
wce_position_160,hold_slack_ns,0.079176
wce_position_160,max_delays_ns,8.5
wce_position_160,period_ns,6.25
wce_position_160,power_mw,19.7611
wce_position_160,setup_slack_ns,0.218652
wce_position_160,synth_cells,19376
wce_position_160,timed_endpoints,19460
wce_position_160,wire_length_um,1.20162e+06
wce_top_160,bench_fit_cycles_per_segment,128
wce_top_160,cell_area_um2,741970
wce_top_160,core_area_um2,8.40584e+06
wce_top_160,die_area_um2,8.53058e+06
wce_top_160,excepted_endpoints,1902
wce_top_160,exceptions,10
wce_top_160,hold_slack_ns,0.109874
wce_top_160,max_delays_ns,41.5
wce_top_160,period_ns,6.25
wce_top_160,power_mw,101.266
wce_top_160,setup_slack_ns,0.740013
wce_top_160,synth_cells,34991
wce_top_160,timed_endpoints,27863
wce_top_160,wire_length_um,3.56974e+06
wce_top_160_trial,bench_fit_cycles_per_segment,128
wce_top_160_trial,cell_area_um2,741970
wce_top_160_trial,core_area_um2,8.40584e+06
wce_top_160_trial,die_area_um2,8.53058e+06
wce_top_160_trial,excepted_endpoints,1902
wce_top_160_trial,exceptions,10
wce_top_160_trial,hold_slack_ns,0.109874
wce_top_160_trial,max_delays_ns,41.5
wce_top_160_trial,period_ns,6.25
wce_top_160_trial,power_mw,101.267
wce_top_160_trial,setup_slack_ns,0.740015
wce_top_160_trial,synth_cells,34921
wce_top_160_trial,timed_endpoints,27865
wce_top_160_trial,wire_length_um,3.57007e+06
