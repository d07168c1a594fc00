name,figure,value
mvr_eco,bench_cycles_per_block,15
mvr_eco,bench_cycles_per_block_masked,15
mvr_eco,bench_cycles_per_block_unmasked,15
mvr_eco,bench_latency_cycles,28
mvr_eco,bench_latency_cycles_masked,28
mvr_eco,bench_latency_cycles_unmasked,28
mvr_eco,cell_area_um2,25987.6
mvr_eco,core_area_um2,80740.1
mvr_eco,die_area_um2,81972.3
mvr_eco,excepted_endpoints,390
mvr_eco,exceptions,14
mvr_eco,hold_slack_ns,0.004046
mvr_eco,max_delays_ns,1.25
mvr_eco,period_ns,1.25
mvr_eco,power_mw,108.566
mvr_eco,setup_slack_ns,0.005648
mvr_eco,synth_cells,154582
mvr_eco,timed_endpoints,112404
mvr_eco,wire_length_um,1.53882e+06
