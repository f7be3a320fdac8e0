name,figure,value
qsa_slice,bench_entries_per_cycle,3.989
qsa_slice,bench_idle_latency_cycles,10
qsa_slice,bench_power_window_end_ns,3091
qsa_slice,bench_power_window_start_ns,739
qsa_slice,cell_area_um2,2825.98
qsa_slice,core_area_um2,9568.88
qsa_slice,die_area_um2,9998
qsa_slice,excepted_endpoints,0
qsa_slice,exceptions,4
qsa_slice,hold_slack_ns,0.005327
qsa_slice,period_ns,1.176
qsa_slice,power_mw,23.0769
qsa_slice,setup_slack_ns,0.015935
qsa_slice,synth_cells,16732
qsa_slice,timed_endpoints,24795
qsa_slice,wire_length_um,105783
