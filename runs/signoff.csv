name,figure,value
mvr,bench_cycles_per_block,15
mvr,bench_latency_cycles,28
mvr,cell_area_um2,25932.7
mvr,core_area_um2,80740.1
mvr,die_area_um2,81972.3
mvr,excepted_endpoints,390
mvr,exceptions,14
mvr,hold_slack_ns,0.004004
mvr,max_delays_ns,1.25
mvr,period_ns,1.25
mvr,power_mw,108.579
mvr,setup_slack_ns,0.006371
mvr,synth_cells,154170
mvr,timed_endpoints,112372
mvr,wire_length_um,1.5293e+06
