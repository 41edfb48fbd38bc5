# Scan shift mode, 100 MHz

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds scan_en high, so every scan flop takes its chain input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iocu_common.sdc]

# scan ports, south edge
# The tester drives and samples the chains with 4 ns of each 10 ns period, which leaves 6 ns for the chain ends.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
