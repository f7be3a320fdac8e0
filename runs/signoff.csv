name,figure,value
qsa_slice,bench_entries_per_cycle,3.989
qsa_slice,bench_idle_latency_cycles,11
qsa_slice,bench_power_window_end_ns,3091
qsa_slice,bench_power_window_start_ns,739
qsa_slice,cell_area_um2,2858.02
qsa_slice,core_area_um2,9568.88
qsa_slice,die_area_um2,9998
qsa_slice,excepted_endpoints,0
qsa_slice,exceptions,4
qsa_slice,hold_slack_ns,0.004462
qsa_slice,period_ns,1.176
qsa_slice,power_mw,22.8265
qsa_slice,setup_slack_ns,0.028408
qsa_slice,synth_cells,17055
qsa_slice,timed_endpoints,24831
qsa_slice,wire_length_um,108011
qsa_top,bench_entries_per_cycle,3.989
qsa_top,bench_idle_latency_cycles,11
qsa_top,bench_power_window_end_ns,3091
qsa_top,bench_power_window_start_ns,739
qsa_top,cell_area_um2,10354.5
qsa_top,core_area_um2,179770
qsa_top,die_area_um2,181804
qsa_top,excepted_endpoints,478
qsa_top,exceptions,15
qsa_top,hold_slack_ns,0.009152
qsa_top,max_delays_ns,11.176
qsa_top,period_ns,1.176
qsa_top,power_mw,196.601
qsa_top,setup_slack_ns,0.027078
qsa_top,synth_cells,61605
qsa_top,timed_endpoints,59550
qsa_top,wire_length_um,936829
