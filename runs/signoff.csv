name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,10752.1
iocu,core_area_um2,41314.7
iocu,die_area_um2,43093.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.002268
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,156.084
iocu,setup_slack_ns,0.029937
iocu,synth_cells,54501
iocu,timed_endpoints,73462
iocu,wire_length_um,1.03667e+06
iocu_eco,bench_cycles_per_line,2
iocu_eco,bench_fallback_response_cycles,36
iocu_eco,bench_update_latency_cycles,8
iocu_eco,bench_update_latency_wide_cycles,12
iocu_eco,cell_area_um2,10770.9
iocu_eco,core_area_um2,41314.7
iocu_eco,die_area_um2,43093.9
iocu_eco,excepted_endpoints,8
iocu_eco,exceptions,4
iocu_eco,hold_slack_ns,0.002302
iocu_eco,max_delays_ns,0.5
iocu_eco,period_ns,1
iocu_eco,power_mw,156.168
iocu_eco,setup_slack_ns,0.021833
iocu_eco,synth_cells,54798
iocu_eco,timed_endpoints,73474
iocu_eco,wire_length_um,1.04252e+06
