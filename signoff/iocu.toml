include = "signoff/iocu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/iocu.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement; functional mode holds scan_en at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the two-flop reset synchronizer"
