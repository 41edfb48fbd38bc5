name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,10812.2
iocu,core_area_um2,41302.9
iocu,die_area_um2,43081.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.009061
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,153.301
iocu,setup_slack_ns,0.01898
iocu,synth_cells,54462
iocu,timed_endpoints,73234
iocu,wire_length_um,1.02278e+06
