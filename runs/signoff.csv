name,figure,value
wce_position_160,bench_fit_cycles_per_segment,128
wce_position_160,cell_area_um2,452355
wce_position_160,core_area_um2,1.19678e+06
wce_position_160,die_area_um2,1.24838e+06
wce_position_160,excepted_endpoints,444
wce_position_160,exceptions,5
wce_position_160,hold_slack_ns,0.095895
wce_position_160,max_delays_ns,8.5
wce_position_160,period_ns,6.25
wce_position_160,power_mw,18.9686
wce_position_160,setup_slack_ns,0.330167
wce_position_160,synth_cells,19376
wce_position_160,timed_endpoints,19373
wce_position_160,wire_length_um,1.19405e+06
wce_top_160,bench_fit_cycles_per_segment,128
wce_top_160,cell_area_um2,703849
wce_top_160,core_area_um2,8.40584e+06
wce_top_160,die_area_um2,8.53058e+06
wce_top_160,excepted_endpoints,1902
wce_top_160,exceptions,10
wce_top_160,hold_slack_ns,0.047317
wce_top_160,max_delays_ns,41.5
wce_top_160,period_ns,6.25
wce_top_160,power_mw,95.1751
wce_top_160,setup_slack_ns,1.24355
wce_top_160,synth_cells,34970
wce_top_160,timed_endpoints,27617
wce_top_160,wire_length_um,3.39901e+06
