name,figure,value
eis,bench_est_to_warp_cycles,1085
eis,bench_out_samples_per_kcycle,972
eis,cell_area_um2,9411.29
eis,core_area_um2,41710.9
eis,die_area_um2,43543.1
eis,excepted_endpoints,2908
eis,exceptions,18
eis,hold_slack_ns,0.007656
eis,max_delays_ns,0.888
eis,period_ns,0.888
eis,power_mw,93.5248
eis,setup_slack_ns,0.075458
eis,synth_cells,50544
eis,timed_endpoints,53210
eis,wire_length_um,432981
