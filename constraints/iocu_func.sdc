# Functional mode, 1.0 GHz

create_clock -name clk -period 1000 [get_ports clk]

# Functional mode holds scan_en low, so the scan flops capture their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iocu_common.sdc]

# scan ports, south edge
# They share the south edge with the I/O fabric and take its budget in this mode.
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
