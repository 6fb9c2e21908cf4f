model/lsu_ref_pkg.sv
tb/lsu_bench_pkg.sv
tb/l2_model.sv
tb/core_port.sv
tb/register_master.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/models/icg_model.sv
tb/veldt_lsu_tb.sv
