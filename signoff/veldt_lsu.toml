include = "signoff/veldt_lsu.limits.toml"
design = "designs/veldt_lsu.json"

[files]
synth = "build/veldt_lsu/synth.v"
def = "build/veldt_lsu/final.def"
gds = "build/veldt_lsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veldt_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veldt_lsu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "lsu_slice"
lef = "build/lsu_slice/views/lsu_slice.lef"
gds = "build/lsu_slice/final.gds"
lib = { slow = "build/lsu_slice/views/lsu_slice_SS.lib", typical = "build/lsu_slice/views/lsu_slice_TT.lib", fast = "build/lsu_slice/views/lsu_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous inputs, each synchronized in its own domain"
