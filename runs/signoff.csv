name,figure,value
npa,bench_latency_cycles,11
npa,bench_turnaround_cycles,1236
npa,cell_area_um2,8755.81
npa,core_area_um2,24243.7
npa,die_area_um2,25637.1
npa,excepted_endpoints,0
npa,exceptions,2
npa,hold_slack_ns,0.012922
npa,period_ns,0.88888
npa,power_mw,42.1516
npa,setup_slack_ns,0.026341
npa,synth_cells,55653
npa,timed_endpoints,38906
npa,wire_length_um,359047
npa-compact,bench_latency_cycles,11
npa-compact,bench_turnaround_cycles,1236
npa-compact,cell_area_um2,8887.28
npa-compact,core_area_um2,19828
npa-compact,die_area_um2,21090
npa-compact,excepted_endpoints,0
npa-compact,exceptions,2
npa-compact,hold_slack_ns,0.013013
npa-compact,period_ns,0.88888
npa-compact,power_mw,42.3129
npa-compact,setup_slack_ns,0.024742
npa-compact,synth_cells,55855
npa-compact,timed_endpoints,39232
npa-compact,wire_length_um,375161
npa-eco,bench_latency_cycles,11
npa-eco,bench_turnaround_cycles,1236
npa-eco,cell_area_um2,8815.52
npa-eco,core_area_um2,24243.7
npa-eco,die_area_um2,25637.1
npa-eco,excepted_endpoints,0
npa-eco,exceptions,2
npa-eco,hold_slack_ns,0.012629
npa-eco,period_ns,0.88888
npa-eco,power_mw,42.1624
npa-eco,setup_slack_ns,0.026341
npa-eco,synth_cells,53154
npa-eco,timed_endpoints,39328
npa-eco,wire_length_um,362352
npa-fast,bench_latency_cycles,11
npa-fast,bench_turnaround_cycles,1237
npa-fast,cell_area_um2,9209.68
npa-fast,core_area_um2,24243.7
npa-fast,die_area_um2,25637.1
npa-fast,excepted_endpoints,0
npa-fast,exceptions,2
npa-fast,hold_slack_ns,0.013024
npa-fast,period_ns,0.8
npa-fast,power_mw,47.3838
npa-fast,setup_slack_ns,0.028393
npa-fast,synth_cells,57434
npa-fast,timed_endpoints,41224
npa-fast,wire_length_um,359210
npa-fastfix,bench_latency_cycles,11
npa-fastfix,bench_turnaround_cycles,1237
npa-fastfix,cell_area_um2,9192.34
npa-fastfix,core_area_um2,24243.7
npa-fastfix,die_area_um2,25637.1
npa-fastfix,excepted_endpoints,0
npa-fastfix,exceptions,2
npa-fastfix,hold_slack_ns,0.012704
npa-fastfix,period_ns,0.8
npa-fastfix,power_mw,47.2728
npa-fastfix,setup_slack_ns,0.022836
npa-fastfix,synth_cells,57818
npa-fastfix,timed_endpoints,41200
npa-fastfix,wire_length_um,360410
npa-lp,bench_latency_cycles,11
npa-lp,bench_turnaround_cycles,1236
npa-lp,cell_area_um2,9105.25
npa-lp,core_area_um2,24243.7
npa-lp,die_area_um2,25637.1
npa-lp,excepted_endpoints,0
npa-lp,exceptions,2
npa-lp,hold_slack_ns,0.012609
npa-lp,period_ns,0.88888
npa-lp,power_mw,31.4117
npa-lp,setup_slack_ns,0.029697
npa-lp,synth_cells,57502
npa-lp,timed_endpoints,39644
npa-lp,wire_length_um,370297
npa-lpfix,bench_latency_cycles,11
npa-lpfix,bench_turnaround_cycles,1236
npa-lpfix,cell_area_um2,9175.19
npa-lpfix,core_area_um2,24243.7
npa-lpfix,die_area_um2,25637.1
npa-lpfix,excepted_endpoints,0
npa-lpfix,exceptions,2
npa-lpfix,hold_slack_ns,0.012716
npa-lpfix,period_ns,0.88888
npa-lpfix,power_mw,31.8634
npa-lpfix,setup_slack_ns,0.058734
npa-lpfix,synth_cells,58807
npa-lpfix,timed_endpoints,39652
npa-lpfix,wire_length_um,381918
npa-mem32,bench_latency_cycles,11
npa-mem32,bench_turnaround_cycles,1236
npa-mem32,cell_area_um2,9108.46
npa-mem32,core_area_um2,24243.7
npa-mem32,die_area_um2,25637.1
npa-mem32,excepted_endpoints,0
npa-mem32,exceptions,2
npa-mem32,hold_slack_ns,0.01292
npa-mem32,period_ns,0.88888
npa-mem32,power_mw,47.5709
npa-mem32,setup_slack_ns,0.022041
npa-mem32,synth_cells,57367
npa-mem32,timed_endpoints,39878
npa-mem32,wire_length_um,377436
npa-mem32fix,bench_latency_cycles,11
npa-mem32fix,bench_turnaround_cycles,1236
npa-mem32fix,cell_area_um2,9212.69
npa-mem32fix,core_area_um2,24243.7
npa-mem32fix,die_area_um2,25637.1
npa-mem32fix,excepted_endpoints,0
npa-mem32fix,exceptions,2
npa-mem32fix,hold_slack_ns,0.012858
npa-mem32fix,period_ns,0.88888
npa-mem32fix,power_mw,47.3966
npa-mem32fix,setup_slack_ns,0.025171
npa-mem32fix,synth_cells,59087
npa-mem32fix,timed_endpoints,39826
npa-mem32fix,wire_length_um,380179
npa-metal,bench_latency_cycles,11
npa-metal,bench_turnaround_cycles,1236
npa-metal,cell_area_um2,9133.52
npa-metal,core_area_um2,24243.7
npa-metal,die_area_um2,25637.1
npa-metal,excepted_endpoints,0
npa-metal,exceptions,2
npa-metal,hold_slack_ns,0.011346
npa-metal,period_ns,0.88888
npa-metal,power_mw,42.7922
npa-metal,setup_slack_ns,0.027921
npa-metal,synth_cells,53121
npa-metal,timed_endpoints,39748
npa-metal,wire_length_um,374189
npa-spare,bench_latency_cycles,11
npa-spare,bench_turnaround_cycles,1236
npa-spare,cell_area_um2,9133.52
npa-spare,core_area_um2,24243.7
npa-spare,die_area_um2,25637.1
npa-spare,excepted_endpoints,0
npa-spare,exceptions,2
npa-spare,hold_slack_ns,0.011346
npa-spare,period_ns,0.88888
npa-spare,power_mw,42.7913
npa-spare,setup_slack_ns,0.027921
npa-spare,synth_cells,57838
npa-spare,timed_endpoints,39740
npa-spare,wire_length_um,373587
