name,figure,value
pte,bench_block_cycles,2304
pte,bench_latency_cycles,2375
pte,cell_area_um2,434505
pte,core_area_um2,2.85154e+06
pte,die_area_um2,3.00455e+06
pte,excepted_endpoints,5370
pte,exceptions,12
pte,hold_slack_ns,0.105666
pte,max_delays_ns,11.36
pte,period_ns,11.36
pte,power_mw,107.29
pte,setup_slack_ns,0.182887
pte,synth_cells,32074
pte,timed_endpoints,36926
pte,wire_length_um,2.00465e+06
pte_a1,bench_block_cycles,2304
pte_a1,bench_latency_cycles,2375
pte_a1,cell_area_um2,434505
pte_a1,core_area_um2,2.85154e+06
pte_a1,die_area_um2,3.00455e+06
pte_a1,excepted_endpoints,5400
pte_a1,exceptions,12
pte_a1,hold_slack_ns,0.10507
pte_a1,max_delays_ns,11.36
pte_a1,period_ns,11.36
pte_a1,power_mw,107.314
pte_a1,setup_slack_ns,0.167093
pte_a1,synth_cells,32340
pte_a1,timed_endpoints,36962
pte_a1,wire_length_um,2.01307e+06
pte_b0,bench_block_cycles,2304
pte_b0,bench_latency_cycles,2377
pte_b0,cell_area_um2,438209
pte_b0,core_area_um2,2.85154e+06
pte_b0,die_area_um2,3.00455e+06
pte_b0,excepted_endpoints,5186
pte_b0,exceptions,12
pte_b0,hold_slack_ns,0.10781
pte_b0,max_delays_ns,10
pte_b0,period_ns,10
pte_b0,power_mw,82.0007
pte_b0,setup_slack_ns,0.418994
pte_b0,synth_cells,31546
pte_b0,timed_endpoints,39593
pte_b0,wire_length_um,1.94506e+06
