name,figure,value
pte,bench_block_cycles,2304
pte,bench_latency_cycles,2375
pte,cell_area_um2,433909
pte,core_area_um2,2.85286e+06
pte,die_area_um2,3.00592e+06
pte,excepted_endpoints,5368
pte,exceptions,12
pte,hold_slack_ns,0.114645
pte,max_delays_ns,11.36
pte,period_ns,11.36
pte,power_mw,106.859
pte,setup_slack_ns,0.159701
pte,synth_cells,32074
pte,timed_endpoints,36913
pte,wire_length_um,1.96566e+06
pte_a1,bench_block_cycles,2304
pte_a1,bench_latency_cycles,2375
pte_a1,cell_area_um2,433909
pte_a1,core_area_um2,2.85286e+06
pte_a1,die_area_um2,3.00592e+06
pte_a1,excepted_endpoints,5398
pte_a1,exceptions,12
pte_a1,hold_slack_ns,0.113909
pte_a1,max_delays_ns,11.36
pte_a1,period_ns,11.36
pte_a1,power_mw,106.886
pte_a1,setup_slack_ns,0.1578
pte_a1,synth_cells,32340
pte_a1,timed_endpoints,36949
pte_a1,wire_length_um,1.97531e+06
pte_b0,bench_block_cycles,2304
pte_b0,bench_latency_cycles,2377
pte_b0,cell_area_um2,438230
pte_b0,core_area_um2,2.85154e+06
pte_b0,die_area_um2,3.00455e+06
pte_b0,excepted_endpoints,5186
pte_b0,exceptions,12
pte_b0,hold_slack_ns,0.10781
pte_b0,max_delays_ns,10
pte_b0,period_ns,10
pte_b0,power_mw,82.001
pte_b0,setup_slack_ns,0.418314
pte_b0,synth_cells,31546
pte_b0,timed_endpoints,39593
pte_b0,wire_length_um,1.9455e+06
