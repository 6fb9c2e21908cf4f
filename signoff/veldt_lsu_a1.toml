include = ["signoff/veldt_lsu.limits.toml", "signoff/veldt_lsu.sources.toml"]
design = "designs/veldt_lsu_a1.json"

[files]
synth = "build/a1/veldt_lsu/synth.v"
def = "build/a1/veldt_lsu/final.def"
gds = "build/a1/veldt_lsu/final.gds"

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
lef = "build/a1/lsu_slice/views/lsu_slice.lef"
gds = "build/a1/lsu_slice/final.gds"
lib = { slow = "build/a1/lsu_slice/views/lsu_slice_SS.lib", typical = "build/a1/lsu_slice/views/lsu_slice_TT.lib", fast = "build/a1/lsu_slice/views/lsu_slice_FF.lib" }
report = "build/signoff/lsu_slice_a1/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "the register port's four-phase handshake: each level crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_write", "u_reg_port.request_wdata"]
reason = "request fields loaded only where reg_req rises, also in reset, and held until the acknowledge, read in clk once the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_value"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in clk from the acknowledge level's rise, captured in reg_clk once the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so a scan input reaches no register's data there; in shift it is timed against clk"

[frozen]
start = "build/veldt_lsu/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision A1's top is a cell ECO on revision A's final top: eleven cells make the port mends and the routed repair resizes and adds cells around them, so netlist, placement and base_layers are not kept, while ports, pins, outline and clock tree are"
