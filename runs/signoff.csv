name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,11082.6
iocu,core_area_um2,41302.9
iocu,die_area_um2,43081.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.005469
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,153.57
iocu,setup_slack_ns,-0.003911
iocu,synth_cells,54531
iocu,timed_endpoints,73182
iocu,wire_length_um,996875
