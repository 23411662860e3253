name,figure,value
pte,bench_block_cycles,2304
pte,bench_latency_cycles,2375
pte,cell_area_um2,420811
pte,core_area_um2,2.78918e+06
pte,die_area_um2,2.9397e+06
pte,excepted_endpoints,5368
pte,exceptions,12
pte,hold_slack_ns,0.063622
pte,max_delays_ns,11.36
pte,period_ns,11.36
pte,power_mw,106.185
pte,setup_slack_ns,0.22131
pte,synth_cells,32062
pte,timed_endpoints,36889
pte,wire_length_um,1.85931e+06
