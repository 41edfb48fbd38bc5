# Wide-share change as an ECO on the routed base
include = ["signoff/iocu.limits.toml", "signoff/iocu_power.toml"]
name = "iocu_eco"
design = "$eco/src/design.json"

# eco: the ECO's build folder; base: the final layout of the frozen RTL that the ECO starts from
[vars]
eco = "build/eco"
base = "build/layout"

[files]
synth = "$eco/synth/iocu.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["$eco/src/rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/src/rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement, and the ECO threads its two new flops into them; functional mode holds scan_en at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the two-flop reset synchronizer"

# The ECO keeps the base's pins, outline, placement and clock tree, and the power grid above the signal layers.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_filter_ctrl.wide_share*", "u_inbound.config_write_data[1]*", "u_tracker.write_wait*"]
reason = "the three new flops of the change join existing clock leaves: WIDE_SHARE, bit 1 of the configuration write data and the lookup wait of a new write (write_wait), which the patched synthesis builds anew with a reset; the ECO stage renames the base's flop of that name, left without loads, to write_wait_unused. New cells, and filler and decaps taken out for their sites, are not changes that the placement check judges, so no pattern names them. The ECO stage itself fails when a base cell, filler and decaps included, has moved, or when more base cells are gone than the filler and decaps that it took out"

# Requirements item 7: at most 300 cells added or moved. The ECO moves and removes no base cell: logic that
# lost its loads to the patch stays in place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

# scan shift: the functional ports keep their budgets against the 10 ns clock
[[timing.port]]
name = "io_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "upd*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rpt*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports, south edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

# clock, reset and scan enable
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# coverage exclusions
[[coverage.exclude]]
module = "iocu_update_issue"
text = ["default: credits[port] <= credits[port];"]
reason = "A message takes one or two credits of a port, because its beat count is the sum of its two half bits, so the credit update never sees three credits taken and its default arm cannot run. Every message has one or two beats, as the interface specification states under Update ports."
