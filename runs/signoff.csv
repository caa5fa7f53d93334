name,figure,value
prfe,bench_idle_end_ns,21302.4
prfe,bench_idle_start_ns,5302.7
prfe,bench_latency_cycles,3579
prfe,bench_load_end_ns,18252.8
prfe,bench_load_start_ns,5356.8
prfe,bench_partial_end_ns,20502.4
prfe,bench_partial_start_ns,837.6
prfe,bench_symbol_interval_cycles,8
prfe,cell_area_um2,11657.2
prfe,core_area_um2,25988.7
prfe,die_area_um2,27408.9
prfe,excepted_endpoints,316
prfe,exceptions,10
prfe,hold_slack_ns,0.001085
prfe,max_delays_ns,13.3
prfe,period_ns,0.8
prfe,power_mw,52.2068
prfe,setup_slack_ns,0.022998
prfe,synth_cells,68285
prfe,timed_endpoints,57226
prfe,wire_length_um,333641
prfe-compact,bench_idle_end_ns,21302.4
prfe-compact,bench_idle_start_ns,5302.7
prfe-compact,bench_latency_cycles,3579
prfe-compact,bench_load_end_ns,18252.8
prfe-compact,bench_load_start_ns,5356.8
prfe-compact,bench_partial_end_ns,20502.4
prfe-compact,bench_partial_start_ns,837.6
prfe-compact,bench_symbol_interval_cycles,8
prfe-compact,cell_area_um2,11657.6
prfe-compact,core_area_um2,23057.3
prfe-compact,die_area_um2,24396.1
prfe-compact,excepted_endpoints,316
prfe-compact,exceptions,10
prfe-compact,hold_slack_ns,0.001985
prfe-compact,max_delays_ns,13.3
prfe-compact,period_ns,0.8
prfe-compact,power_mw,52.3709
prfe-compact,setup_slack_ns,0.027253
prfe-compact,synth_cells,68285
prfe-compact,timed_endpoints,57182
prfe-compact,wire_length_um,328165
prfe-compact-metal,bench_idle_end_ns,21302.4
prfe-compact-metal,bench_idle_start_ns,5302.7
prfe-compact-metal,bench_latency_cycles,3579
prfe-compact-metal,bench_load_end_ns,18252.8
prfe-compact-metal,bench_load_start_ns,5356.8
prfe-compact-metal,bench_partial_end_ns,20502.4
prfe-compact-metal,bench_partial_start_ns,837.6
prfe-compact-metal,bench_symbol_interval_cycles,8
prfe-compact-metal,cell_area_um2,11594.9
prfe-compact-metal,core_area_um2,23057.3
prfe-compact-metal,die_area_um2,24396.1
prfe-compact-metal,excepted_endpoints,316
prfe-compact-metal,exceptions,10
prfe-compact-metal,hold_slack_ns,0.00193
prfe-compact-metal,max_delays_ns,13.3
prfe-compact-metal,period_ns,0.8
prfe-compact-metal,power_mw,51.9869
prfe-compact-metal,setup_slack_ns,0.025629
prfe-compact-metal,synth_cells,68048
prfe-compact-metal,timed_endpoints,56902
prfe-compact-metal,wire_length_um,320209
prfe-metal,bench_idle_end_ns,21302.4
prfe-metal,bench_idle_start_ns,5302.7
prfe-metal,bench_latency_cycles,3579
prfe-metal,bench_load_end_ns,18252.8
prfe-metal,bench_load_start_ns,5356.8
prfe-metal,bench_partial_end_ns,20502.4
prfe-metal,bench_partial_start_ns,837.6
prfe-metal,bench_symbol_interval_cycles,8
prfe-metal,cell_area_um2,11650.3
prfe-metal,core_area_um2,25988.7
prfe-metal,die_area_um2,27408.9
prfe-metal,excepted_endpoints,316
prfe-metal,exceptions,10
prfe-metal,hold_slack_ns,0.002851
prfe-metal,max_delays_ns,13.3
prfe-metal,period_ns,0.8
prfe-metal,power_mw,52.3054
prfe-metal,setup_slack_ns,0.024143
prfe-metal,synth_cells,68048
prfe-metal,timed_endpoints,56926
prfe-metal,wire_length_um,335371
