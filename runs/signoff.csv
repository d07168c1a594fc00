name,figure,value
mvr,bench_cycles_per_block,15
mvr,bench_latency_cycles,28
mvr,cell_area_um2,25062.1
mvr,core_area_um2,80402.6
mvr,die_area_um2,81632.3
mvr,excepted_endpoints,390
mvr,exceptions,14
mvr,hold_slack_ns,-0.009226
mvr,max_delays_ns,1.25
mvr,period_ns,1.25
mvr,power_mw,107.32
mvr,setup_slack_ns,-0.056278
mvr,synth_cells,152848
mvr,timed_endpoints,112188
mvr,wire_length_um,1.50829e+06
