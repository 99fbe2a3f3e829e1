name,figure,value
framing,bench_cycles,22890
framing,bench_symbols_per_cycle,1
framing,bench_workload_end_ns,17080.1
framing,bench_workload_start_ns,9605.9
framing,cell_area_um2,1823.77
framing,core_area_um2,5399.03
framing,die_area_um2,5399.03
framing,excepted_endpoints,0
framing,exceptions,2
framing,hold_slack_ns,0.007416
framing,period_ns,0.9259
framing,power_mw,40.9139
framing,setup_slack_ns,0.0306
framing,synth_cells,10344
framing,timed_endpoints,11662
framing,wire_length_um,67847.3
framing-1200,bench_cycles,22890
framing-1200,bench_symbols_per_cycle,1
framing-1200,bench_workload_end_ns,17080.1
framing-1200,bench_workload_start_ns,9605.9
framing-1200,cell_area_um2,1824.88
framing-1200,core_area_um2,5399.03
framing-1200,die_area_um2,5399.03
framing-1200,excepted_endpoints,0
framing-1200,exceptions,2
framing-1200,hold_slack_ns,0.007742
framing-1200,period_ns,0.8333
framing-1200,power_mw,44.0505
framing-1200,setup_slack_ns,0.005555
framing-1200,synth_cells,10344
framing-1200,timed_endpoints,11662
framing-1200,wire_length_um,67870.4
framing-a0,bench_cycles,22890
framing-a0,bench_symbols_per_cycle,1
framing-a0,bench_workload_end_ns,17080.1
framing-a0,bench_workload_start_ns,9605.9
framing-a0,cell_area_um2,1844.27
framing-a0,core_area_um2,5399.03
framing-a0,die_area_um2,5399.03
framing-a0,excepted_endpoints,0
framing-a0,exceptions,2
framing-a0,hold_slack_ns,0.00752
framing-a0,period_ns,0.8333
framing-a0,power_mw,44.0872
framing-a0,setup_slack_ns,0.0052
framing-a0,synth_cells,10344
framing-a0,timed_endpoints,11662
framing-a0,wire_length_um,68023.7
framing-a2,bench_cycles,22890
framing-a2,bench_symbols_per_cycle,1
framing-a2,bench_workload_end_ns,17080.1
framing-a2,bench_workload_start_ns,9605.9
framing-a2,cell_area_um2,1844.27
framing-a2,core_area_um2,5399.03
framing-a2,die_area_um2,5399.03
framing-a2,excepted_endpoints,0
framing-a2,exceptions,2
framing-a2,hold_slack_ns,0.00767
framing-a2,period_ns,0.8333
framing-a2,power_mw,44.0877
framing-a2,setup_slack_ns,0.005199
framing-a2,synth_cells,10425
framing-a2,timed_endpoints,11662
framing-a2,wire_length_um,68127.6
framing-eco,bench_cycles,22890
framing-eco,bench_symbols_per_cycle,1
framing-eco,bench_workload_end_ns,17080.1
framing-eco,bench_workload_start_ns,9605.9
framing-eco,cell_area_um2,1823.77
framing-eco,core_area_um2,5399.03
framing-eco,die_area_um2,5399.03
framing-eco,excepted_endpoints,0
framing-eco,exceptions,2
framing-eco,hold_slack_ns,0.007416
framing-eco,period_ns,0.8888
framing-eco,power_mw,42.1289
framing-eco,setup_slack_ns,0.019637
framing-eco,synth_cells,10344
framing-eco,timed_endpoints,11662
framing-eco,wire_length_um,67847.3
lane,bench_cycles,22890
lane,bench_symbols_per_cycle,1
lane,bench_workload_end_ns,17080.1
lane,bench_workload_start_ns,9605.9
lane,cell_area_um2,2268.53
lane,core_area_um2,5006.19
lane,die_area_um2,5006.19
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008436
lane,period_ns,0.9259
lane,power_mw,27.0421
lane,setup_slack_ns,0.017453
lane,synth_cells,12324
lane,timed_endpoints,12284
lane,wire_length_um,70707.7
lane-1200,bench_cycles,22890
lane-1200,bench_symbols_per_cycle,1
lane-1200,bench_workload_end_ns,17080.1
lane-1200,bench_workload_start_ns,9605.9
lane-1200,cell_area_um2,2266.52
lane-1200,core_area_um2,5006.19
lane-1200,die_area_um2,5006.19
lane-1200,excepted_endpoints,0
lane-1200,exceptions,2
lane-1200,hold_slack_ns,0.008458
lane-1200,period_ns,0.8333
lane-1200,power_mw,29.3748
lane-1200,setup_slack_ns,0.007977
lane-1200,synth_cells,12324
lane-1200,timed_endpoints,12284
lane-1200,wire_length_um,70702.4
lane-a0,bench_cycles,22890
lane-a0,bench_symbols_per_cycle,1
lane-a0,bench_workload_end_ns,17080.1
lane-a0,bench_workload_start_ns,9605.9
lane-a0,cell_area_um2,2283.97
lane-a0,core_area_um2,5006.19
lane-a0,die_area_um2,5006.19
lane-a0,excepted_endpoints,0
lane-a0,exceptions,2
lane-a0,hold_slack_ns,0.008458
lane-a0,period_ns,0.8333
lane-a0,power_mw,29.408
lane-a0,setup_slack_ns,0.008828
lane-a0,synth_cells,12324
lane-a0,timed_endpoints,12284
lane-a0,wire_length_um,70832.5
lane-eco,bench_cycles,22890
lane-eco,bench_symbols_per_cycle,1
lane-eco,bench_workload_end_ns,17080.1
lane-eco,bench_workload_start_ns,9605.9
lane-eco,cell_area_um2,2268.53
lane-eco,core_area_um2,5006.19
lane-eco,die_area_um2,5006.19
lane-eco,excepted_endpoints,0
lane-eco,exceptions,2
lane-eco,hold_slack_ns,0.008436
lane-eco,period_ns,0.8888
lane-eco,power_mw,27.9309
lane-eco,setup_slack_ns,0.008178
lane-eco,synth_cells,12324
lane-eco,timed_endpoints,12284
lane-eco,wire_length_um,70707.7
modulator,bench_cycles,22890
modulator,bench_symbols_per_cycle,1
modulator,bench_workload_end_ns,17080.1
modulator,bench_workload_start_ns,9605.9
modulator,cell_area_um2,484.595
modulator,core_area_um2,48191.9
modulator,die_area_um2,48191.9
modulator,excepted_endpoints,344
modulator,exceptions,16
modulator,hold_slack_ns,0.005774
modulator,lane_rate_gbaud,1.08003
modulator,max_delays_ns,10.9259
modulator,period_ns,0.9259
modulator,power_mw,150.328
modulator,setup_slack_ns,0.140996
modulator,synth_cells,1319
modulator,timed_endpoints,3630
modulator,wire_length_um,70840.7
modulator-1200,bench_cycles,22890
modulator-1200,bench_symbols_per_cycle,1
modulator-1200,bench_workload_end_ns,17080.1
modulator-1200,bench_workload_start_ns,9605.9
modulator-1200,cell_area_um2,484.595
modulator-1200,core_area_um2,48191.9
modulator-1200,die_area_um2,48191.9
modulator-1200,excepted_endpoints,344
modulator-1200,exceptions,16
modulator-1200,hold_slack_ns,0.005774
modulator-1200,lane_rate_gbaud,1.20005
modulator-1200,max_delays_ns,10.8333
modulator-1200,period_ns,0.8333
modulator-1200,power_mw,162.931
modulator-1200,setup_slack_ns,0.070578
modulator-1200,synth_cells,1319
modulator-1200,timed_endpoints,3630
modulator-1200,wire_length_um,70840.7
modulator-a0,bench_cycles,22890
modulator-a0,bench_symbols_per_cycle,1
modulator-a0,bench_workload_end_ns,17080.1
modulator-a0,bench_workload_start_ns,9605.9
modulator-a0,cell_area_um2,546.648
modulator-a0,core_area_um2,48191.9
modulator-a0,die_area_um2,48191.9
modulator-a0,excepted_endpoints,344
modulator-a0,exceptions,16
modulator-a0,hold_slack_ns,0.006715
modulator-a0,lane_rate_gbaud,1.20005
modulator-a0,max_delays_ns,10.8333
modulator-a0,period_ns,0.8333
modulator-a0,power_mw,163.243
modulator-a0,setup_slack_ns,0.070623
modulator-a0,synth_cells,1319
modulator-a0,timed_endpoints,3630
modulator-a0,wire_length_um,71638.6
modulator-a1,bench_cycles,22890
modulator-a1,bench_symbols_per_cycle,1
modulator-a1,bench_workload_end_ns,17080.1
modulator-a1,bench_workload_start_ns,9605.9
modulator-a1,cell_area_um2,546.648
modulator-a1,core_area_um2,48191.9
modulator-a1,die_area_um2,48191.9
modulator-a1,excepted_endpoints,344
modulator-a1,exceptions,16
modulator-a1,hold_slack_ns,0.006692
modulator-a1,lane_rate_gbaud,1.20005
modulator-a1,max_delays_ns,10.8333
modulator-a1,period_ns,0.8333
modulator-a1,power_mw,163.249
modulator-a1,setup_slack_ns,0.070398
modulator-a1,synth_cells,1339
modulator-a1,timed_endpoints,3634
modulator-a1,wire_length_um,72622.9
modulator-a2,bench_cycles,22890
modulator-a2,bench_symbols_per_cycle,1
modulator-a2,bench_workload_end_ns,17080.1
modulator-a2,bench_workload_start_ns,9605.9
modulator-a2,cell_area_um2,546.648
modulator-a2,core_area_um2,48191.9
modulator-a2,die_area_um2,48191.9
modulator-a2,excepted_endpoints,344
modulator-a2,exceptions,16
modulator-a2,hold_slack_ns,0.006692
modulator-a2,lane_rate_gbaud,1.20005
modulator-a2,max_delays_ns,10.8333
modulator-a2,period_ns,0.8333
modulator-a2,power_mw,163.249
modulator-a2,setup_slack_ns,0.070398
modulator-a2,synth_cells,1339
modulator-a2,timed_endpoints,3634
modulator-a2,wire_length_um,72622.9
modulator-a3,bench_cycles,22890
modulator-a3,bench_symbols_per_cycle,1
modulator-a3,bench_workload_end_ns,17080.1
modulator-a3,bench_workload_start_ns,9605.9
modulator-a3,cell_area_um2,546.648
modulator-a3,core_area_um2,48191.9
modulator-a3,die_area_um2,48191.9
modulator-a3,excepted_endpoints,344
modulator-a3,exceptions,16
modulator-a3,hold_slack_ns,0.006691
modulator-a3,lane_rate_gbaud,1.20005
modulator-a3,max_delays_ns,10.8333
modulator-a3,period_ns,0.8333
modulator-a3,power_mw,163.249
modulator-a3,setup_slack_ns,0.070388
modulator-a3,synth_cells,1343
modulator-a3,timed_endpoints,3634
modulator-a3,wire_length_um,72641.6
modulator-a4,bench_cycles,21476
modulator-a4,bench_symbols_per_cycle,1
modulator-a4,bench_workload_end_ns,15919.8
modulator-a4,bench_workload_start_ns,8445.6
modulator-a4,cell_area_um2,546.648
modulator-a4,core_area_um2,48191.9
modulator-a4,die_area_um2,48191.9
modulator-a4,excepted_endpoints,344
modulator-a4,exceptions,16
modulator-a4,hold_slack_ns,0.006691
modulator-a4,lane_rate_gbaud,1.20005
modulator-a4,max_delays_ns,10.8333
modulator-a4,period_ns,0.8333
modulator-a4,power_mw,163.249
modulator-a4,setup_slack_ns,0.07039
modulator-a4,synth_cells,1340
modulator-a4,timed_endpoints,3634
modulator-a4,wire_length_um,72737.1
modulator-eco,bench_cycles,22890
modulator-eco,bench_symbols_per_cycle,1
modulator-eco,bench_workload_end_ns,17080.1
modulator-eco,bench_workload_start_ns,9605.9
modulator-eco,cell_area_um2,484.595
modulator-eco,core_area_um2,48191.9
modulator-eco,die_area_um2,48191.9
modulator-eco,excepted_endpoints,344
modulator-eco,exceptions,16
modulator-eco,hold_slack_ns,0.005774
modulator-eco,lane_rate_gbaud,1.12511
modulator-eco,max_delays_ns,10.8888
modulator-eco,period_ns,0.8888
modulator-eco,power_mw,155.151
modulator-eco,setup_slack_ns,0.122446
modulator-eco,synth_cells,1319
modulator-eco,timed_endpoints,3630
modulator-eco,wire_length_um,70840.7
