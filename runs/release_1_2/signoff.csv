name,figure,value
wce_position,bench_fit_cycles_per_segment,128
wce_position,cell_area_um2,450089
wce_position,core_area_um2,1.19678e+06
wce_position,die_area_um2,1.24838e+06
wce_position,excepted_endpoints,444
wce_position,exceptions,5
wce_position,hold_slack_ns,0.096567
wce_position,max_delays_ns,10
wce_position,period_ns,7.1429
wce_position,power_mw,16.5466
wce_position,setup_slack_ns,0.581426
wce_position,synth_cells,19274
wce_position,timed_endpoints,19373
wce_position,wire_length_um,1.16679e+06
wce_top,bench_fit_cycles_per_segment,128
wce_top,cell_area_um2,704472
wce_top,core_area_um2,8.40584e+06
wce_top,die_area_um2,8.53058e+06
wce_top,excepted_endpoints,1902
wce_top,exceptions,10
wce_top,hold_slack_ns,0.127736
wce_top,max_delays_ns,45
wce_top,period_ns,7.1429
wce_top,power_mw,83.7488
wce_top,setup_slack_ns,1.87294
wce_top,synth_cells,34923
wce_top,timed_endpoints,27597
wce_top,wire_length_um,3.4499e+06
wce_top_eco,bench_fit_cycles_per_segment,128
wce_top_eco,cell_area_um2,704940
wce_top_eco,core_area_um2,8.40584e+06
wce_top_eco,die_area_um2,8.53058e+06
wce_top_eco,excepted_endpoints,1902
wce_top_eco,exceptions,10
wce_top_eco,hold_slack_ns,0.127736
wce_top_eco,max_delays_ns,45
wce_top_eco,period_ns,7.1429
wce_top_eco,power_mw,83.7795
wce_top_eco,setup_slack_ns,1.87027
wce_top_eco,synth_cells,34935
wce_top_eco,timed_endpoints,27617
wce_top_eco,wire_length_um,3.4574e+06
