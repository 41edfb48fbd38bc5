name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_cycles_per_line_full_sets,2
iocu,bench_cycles_per_line_full_sets_upgrades,2
iocu,bench_cycles_per_line_shared_sets,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,11830.3
iocu,core_area_um2,41314.7
iocu,die_area_um2,43093.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.002195
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,157.661
iocu,setup_slack_ns,0.032149
iocu,synth_cells,62034
iocu,timed_endpoints,77974
iocu,wire_length_um,1.0895e+06
iocu_eco,bench_cycles_per_line,2
iocu_eco,bench_cycles_per_line_full_sets,2
iocu_eco,bench_cycles_per_line_full_sets_upgrades,2
iocu_eco,bench_cycles_per_line_shared_sets,2
iocu_eco,bench_fallback_response_cycles,36
iocu_eco,bench_update_latency_cycles,8
iocu_eco,bench_update_latency_wide_cycles,12
iocu_eco,cell_area_um2,11850.4
iocu_eco,core_area_um2,41314.7
iocu_eco,die_area_um2,43093.9
iocu_eco,excepted_endpoints,8
iocu_eco,exceptions,4
iocu_eco,hold_slack_ns,0.002168
iocu_eco,max_delays_ns,0.5
iocu_eco,period_ns,1
iocu_eco,power_mw,157.758
iocu_eco,setup_slack_ns,0.022216
iocu_eco,synth_cells,62005
iocu_eco,timed_endpoints,77986
iocu_eco,wire_length_um,1.0974e+06
