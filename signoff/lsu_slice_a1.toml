include = ["signoff/lsu_slice.limits.toml", "signoff/lsu_slice.sources.toml"]
design = "designs/lsu_slice_a1.json"

[files]
synth = "build/a1/lsu_slice/synth/synth.v"
def = "build/a1/lsu_slice/final.def"
gds = "build/a1/lsu_slice/final.gds"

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

[frozen]
start = "build/lsu_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision A1 is placed and routed again inside revision A's outline, pins, memories, taps and power grid, so the top takes it without change"

# revision A1's own figures, recorded without bounds
[[goal]]
figure = "utilisation_pct"

[[goal]]
figure = "routed_utilization_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "placed_cells"
