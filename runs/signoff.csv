name,figure,value
npa,bench_latency_cycles,11
npa,bench_turnaround_cycles,1236
npa,cell_area_um2,9135.35
npa,core_area_um2,24243.7
npa,die_area_um2,25637.1
npa,excepted_endpoints,0
npa,exceptions,2
npa,hold_slack_ns,0.003973
npa,period_ns,0.88888
npa,power_mw,42.6385
npa,setup_slack_ns,0.019843
npa,synth_cells,55653
npa,timed_endpoints,38906
npa,wire_length_um,359642
