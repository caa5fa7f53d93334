name,figure,value
prfe,bench_idle_end_ns,23622.5
prfe,bench_idle_start_ns,5842.7
prfe,bench_latency_cycles,3579
prfe,bench_load_end_ns,20204.3
prfe,bench_load_start_ns,5873.6
prfe,bench_partial_end_ns,22704.2
prfe,bench_partial_start_ns,851.7
prfe,bench_symbol_interval_cycles,8
prfe,cell_area_um2,11219.4
prfe,core_area_um2,25988.7
prfe,die_area_um2,27408.9
prfe,excepted_endpoints,316
prfe,exceptions,10
prfe,hold_slack_ns,0.007999
prfe,max_delays_ns,13.3889
prfe,period_ns,0.8889
prfe,power_mw,47.3152
prfe,setup_slack_ns,0.033893
prfe,synth_cells,62551
prfe,timed_endpoints,56394
prfe,wire_length_um,322180
prfe-eco,bench_idle_end_ns,23622.5
prfe-eco,bench_idle_start_ns,5842.7
prfe-eco,bench_latency_cycles,3579
prfe-eco,bench_load_end_ns,20204.3
prfe-eco,bench_load_start_ns,5873.6
prfe-eco,bench_partial_end_ns,22704.2
prfe-eco,bench_partial_start_ns,851.7
prfe-eco,bench_symbol_interval_cycles,8
prfe-eco,cell_area_um2,11248.3
prfe-eco,core_area_um2,25988.7
prfe-eco,die_area_um2,27408.9
prfe-eco,excepted_endpoints,316
prfe-eco,exceptions,10
prfe-eco,hold_slack_ns,0.008028
prfe-eco,max_delays_ns,13.3889
prfe-eco,period_ns,0.8889
prfe-eco,power_mw,47.3312
prfe-eco,setup_slack_ns,0.033893
prfe-eco,synth_cells,63030
prfe-eco,timed_endpoints,56534
prfe-eco,wire_length_um,325935
