name,figure,value
eis,bench_est_to_warp_cycles,1085
eis,bench_out_samples_per_kcycle,972
eis,cell_area_um2,9476.2
eis,core_area_um2,41937.9
eis,die_area_um2,43774.8
eis,excepted_endpoints,2900
eis,exceptions,18
eis,hold_slack_ns,0.001796
eis,max_delays_ns,0.888
eis,period_ns,0.888
eis,power_mw,93.75
eis,setup_slack_ns,0.052057
eis,synth_cells,51897
eis,timed_endpoints,53154
eis,wire_length_um,438121
