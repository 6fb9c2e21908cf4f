include = ["signoff/lsu_slice.limits.toml", "signoff/lsu_slice.sources.toml"]
design = "designs/lsu_slice.json"

[files]
synth = "build/lsu_slice/synth.v"
def = "build/lsu_slice/final.def"
gds = "build/lsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains"

# the slice's share of each hop across its edge, derived in Veldt-LSU constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
