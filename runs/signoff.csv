name,figure,value
eis,bench_est_to_warp_cycles,1085
eis,bench_out_samples_per_kcycle,972
eis,cell_area_um2,9642.09
eis,core_area_um2,42235.7
eis,die_area_um2,44079.1
eis,excepted_endpoints,2908
eis,exceptions,18
eis,hold_slack_ns,0.006475
eis,max_delays_ns,1.688
eis,period_ns,0.888
eis,power_mw,94.36
eis,setup_slack_ns,0.149389
eis,synth_cells,51320
eis,timed_endpoints,54494
eis,wire_length_um,438721
eis_1250,bench_est_to_warp_cycles,1085
eis_1250,bench_out_samples_per_kcycle,972
eis_1250,cell_area_um2,9642.09
eis_1250,core_area_um2,42235.7
eis_1250,die_area_um2,44079.1
eis_1250,excepted_endpoints,2908
eis_1250,exceptions,18
eis_1250,hold_slack_ns,0.006475
eis_1250,max_delays_ns,0.8
eis_1250,period_ns,0.8
eis_1250,power_mw,104.706
eis_1250,setup_slack_ns,0.061389
eis_1250,synth_cells,51320
eis_1250,timed_endpoints,54494
eis_1250,wire_length_um,438721
