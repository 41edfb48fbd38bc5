# Common constraints of both modes, in ps and fF

# clock network
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drive and load at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macro types have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# I/O fabric, south edge
set io_inputs [get_ports io_* -filter "direction == input"]
set io_outputs [get_ports io_* -filter "direction == output"]
set_input_delay {*}$outside -max 450 $io_inputs
set_input_delay {*}$outside -min 0 $io_inputs
set_output_delay {*}$outside -max 450 $io_outputs
set_output_delay {*}$outside -min 0 $io_outputs

# memory, north edge
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$outside -max 400 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 400 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# clusters, update ports and report channels, west and east edges
set cluster_inputs [get_ports {upd* rpt*} -filter "direction == input"]
set cluster_outputs [get_ports {upd* rpt*} -filter "direction == output"]
set_input_delay {*}$outside -max 550 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 550 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# reset
# rst_n is asynchronous to clk and reaches only the two synchronizer flops, which assert at once and release on
# the clock. Its path is bounded to 500 ps, half the functional period, instead of timed against an edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# The two-flop synchronizer resolves a release that lands near an edge, so rst_n needs no removal check.
set_false_path -hold -from [get_ports rst_n]
