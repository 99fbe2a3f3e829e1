name,figure,value
lane,bench_cycles,22890
lane,bench_symbols_per_cycle,1
lane,bench_workload_end_ns,17080.1
lane,bench_workload_start_ns,9605.9
lane,cell_area_um2,2268.15
lane,core_area_um2,5006.19
lane,die_area_um2,5006.19
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006041
lane,period_ns,0.9259
lane,power_mw,27.1494
lane,setup_slack_ns,0.016763
lane,synth_cells,12306
lane,timed_endpoints,12284
lane,wire_length_um,70654.3
