name,figure,value
wce_position,bench_fit_cycles_per_segment,64
wce_position,cell_area_um2,449783
wce_position,core_area_um2,1.19678e+06
wce_position,die_area_um2,1.2505e+06
wce_position,excepted_endpoints,444
wce_position,exceptions,5
wce_position,hold_slack_ns,0.079024
wce_position,max_delays_ns,10
wce_position,period_ns,7.1429
wce_position,power_mw,19.6418
wce_position,setup_slack_ns,0.660636
wce_position,synth_cells,19274
wce_position,timed_endpoints,19373
wce_position,wire_length_um,1.16439e+06
wce_top,bench_fit_cycles_per_segment,64
wce_top,cell_area_um2,737610
wce_top,core_area_um2,8.44444e+06
wce_top,die_area_um2,8.56949e+06
wce_top,excepted_endpoints,1902
wce_top,exceptions,10
wce_top,hold_slack_ns,0.129856
wce_top,max_delays_ns,45
wce_top,period_ns,7.1429
wce_top,power_mw,98.2168
wce_top,setup_slack_ns,0.134135
wce_top,synth_cells,38358
wce_top,timed_endpoints,27597
wce_top,wire_length_um,3.51341e+06
