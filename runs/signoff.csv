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
