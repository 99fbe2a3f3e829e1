name,figure,value
framing,bench_cycles,22890
framing,bench_symbols_per_cycle,1
framing,bench_workload_end_ns,17080.1
framing,bench_workload_start_ns,9605.9
framing,cell_area_um2,1819.09
framing,core_area_um2,5399.03
framing,die_area_um2,5399.03
framing,excepted_endpoints,0
framing,exceptions,2
framing,hold_slack_ns,0.004461
framing,period_ns,0.9259
framing,power_mw,40.896
framing,setup_slack_ns,0.029886
framing,synth_cells,10364
framing,timed_endpoints,11662
framing,wire_length_um,66426.5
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
modulator,bench_cycles,22890
modulator,bench_symbols_per_cycle,1
modulator,bench_workload_end_ns,17080.1
modulator,bench_workload_start_ns,9605.9
modulator,cell_area_um2,483.079
modulator,core_area_um2,48191.9
modulator,die_area_um2,48191.9
modulator,excepted_endpoints,344
modulator,exceptions,16
modulator,hold_slack_ns,0.005422
modulator,lane_rate_gbaud,1.08003
modulator,max_delays_ns,10.9259
modulator,period_ns,0.9259
modulator,power_mw,150.726
modulator,setup_slack_ns,0.147469
modulator,synth_cells,1319
modulator,timed_endpoints,3630
modulator,wire_length_um,69808
