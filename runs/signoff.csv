name,figure,value
iocu,bench_cycles_per_line,2
iocu,bench_update_latency_cycles,8
iocu,cell_area_um2,10877.4
iocu,core_area_um2,41302.9
iocu,die_area_um2,43081.9
iocu,excepted_endpoints,8
iocu,exceptions,4
iocu,hold_slack_ns,0.009242
iocu,max_delays_ns,0.5
iocu,period_ns,1
iocu,power_mw,153.442
iocu,setup_slack_ns,-0.001106
iocu,synth_cells,54531
iocu,timed_endpoints,73182
iocu,wire_length_um,994297
