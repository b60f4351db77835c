name,figure,value
eis,bench_est_to_warp_cycles,1085
eis,bench_out_samples_per_kcycle,972
eis,cell_area_um2,9557.22
eis,cell_power_mw,21.8323
eis,core_area_um2,41929.2
eis,die_area_um2,43765.8
eis,excepted_endpoints,2908
eis,exceptions,18
eis,hold_slack_ns,0.008368
eis,max_delays_ns,1.688
eis,period_ns,0.888
eis,power_mw,81.8138
eis,setup_slack_ns,0.158487
eis,synth_cells,49829
eis,timed_endpoints,54574
eis,wire_length_um,443316
eis_1250,bench_est_to_warp_cycles,1085
eis_1250,bench_out_samples_per_kcycle,972
eis_1250,cell_area_um2,9557.22
eis_1250,cell_power_mw,24.1959
eis_1250,core_area_um2,41929.2
eis_1250,die_area_um2,43765.8
eis_1250,excepted_endpoints,2908
eis_1250,exceptions,18
eis_1250,hold_slack_ns,0.008368
eis_1250,max_delays_ns,0.8
eis_1250,period_ns,0.8
eis_1250,power_mw,90.766
eis_1250,setup_slack_ns,0.070487
eis_1250,synth_cells,49829
eis_1250,timed_endpoints,54574
eis_1250,wire_length_um,443316
