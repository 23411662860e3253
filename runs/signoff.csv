name,figure,value
pte,bench_block_cycles,2304
pte,bench_latency_cycles,2375
pte,cell_area_um2,422414
pte,core_area_um2,2.85154e+06
pte,die_area_um2,3.00455e+06
pte,excepted_endpoints,5370
pte,exceptions,12
pte,hold_slack_ns,0.079814
pte,max_delays_ns,11.36
pte,period_ns,11.36
pte,power_mw,106.135
pte,setup_slack_ns,0.150804
pte,synth_cells,32062
pte,timed_endpoints,36893
pte,wire_length_um,1.85116e+06
pte_a1,bench_block_cycles,2304
pte_a1,bench_latency_cycles,2375
pte_a1,cell_area_um2,422414
pte_a1,core_area_um2,2.85154e+06
pte_a1,die_area_um2,3.00455e+06
pte_a1,excepted_endpoints,5400
pte_a1,exceptions,12
pte_a1,hold_slack_ns,0.080069
pte_a1,max_delays_ns,11.36
pte_a1,period_ns,11.36
pte_a1,power_mw,106.147
pte_a1,setup_slack_ns,0.150671
pte_a1,synth_cells,32308
pte_a1,timed_endpoints,36929
pte_a1,wire_length_um,1.85759e+06
pte_b0,bench_block_cycles,2304
pte_b0,bench_latency_cycles,2377
pte_b0,cell_area_um2,440867
pte_b0,core_area_um2,2.85154e+06
pte_b0,die_area_um2,3.00455e+06
pte_b0,excepted_endpoints,5186
pte_b0,exceptions,12
pte_b0,hold_slack_ns,0.077008
pte_b0,max_delays_ns,10
pte_b0,period_ns,10
pte_b0,power_mw,82.1771
pte_b0,setup_slack_ns,0.642306
pte_b0,synth_cells,31742
pte_b0,timed_endpoints,39530
pte_b0,wire_length_um,1.96289e+06
