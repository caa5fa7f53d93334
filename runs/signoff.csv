name,figure,value
prfe,bench_idle_end_ns,23679.4
prfe,bench_idle_start_ns,5900.2
prfe,bench_latency_cycles,3515
prfe,bench_load_end_ns,21285.3
prfe,bench_load_start_ns,6954.6
prfe,bench_partial_end_ns,36353.9
prfe,bench_partial_start_ns,851.7
prfe,bench_symbol_interval_cycles,8
prfe,cell_area_um2,10496.6
prfe,core_area_um2,24547.4
prfe,die_area_um2,25928.2
prfe,excepted_endpoints,316
prfe,exceptions,10
prfe,hold_slack_ns,0.008712
prfe,max_delays_ns,13.3889
prfe,period_ns,0.8889
prfe,power_mw,49.4495
prfe,setup_slack_ns,0.033281
prfe,synth_cells,59392
prfe,timed_endpoints,53750
prfe,wire_length_um,316883
