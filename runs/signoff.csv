name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_cycles_per_line_shared_sets,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,10837.3
iocu,core_area_um2,41314.7
iocu,die_area_um2,43093.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.001723
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,156.841
iocu,setup_slack_ns,0.034455
iocu,synth_cells,55008
iocu,timed_endpoints,73886
iocu,wire_length_um,1.06624e+06
iocu_eco,bench_cycles_per_line,2
iocu_eco,bench_cycles_per_line_shared_sets,2
iocu_eco,bench_fallback_response_cycles,36
iocu_eco,bench_update_latency_cycles,8
iocu_eco,bench_update_latency_wide_cycles,12
iocu_eco,cell_area_um2,10858
iocu_eco,core_area_um2,41314.7
iocu_eco,die_area_um2,43093.9
iocu_eco,excepted_endpoints,8
iocu_eco,exceptions,4
iocu_eco,hold_slack_ns,0.001723
iocu_eco,max_delays_ns,0.5
iocu_eco,period_ns,1
iocu_eco,power_mw,156.952
iocu_eco,setup_slack_ns,0.011577
iocu_eco,synth_cells,54888
iocu_eco,timed_endpoints,73898
iocu_eco,wire_length_um,1.07405e+06
