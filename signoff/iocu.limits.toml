# I/O coherency unit: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_64x64 = 1.5

# functional clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# I/O fabric, south edge
[[timing.port]]
name = "io_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# memory, north edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clusters, west and east edges
[[timing.port]]
name = "upd*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rpt*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained throughput, one line every two cycles
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# last write beat to first update beat, uncontended
[[goal]]
figure = "bench_update_latency_cycles"
max = 10

# outline at RTL freeze: 56% starting utilization gives a die of 193.644 x 222.480 um
[[goal]]
figure = "die_area_um2"
max = 43100
