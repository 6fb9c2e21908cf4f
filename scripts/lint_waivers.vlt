`verilator_config
// Lint waivers, each with its reason. Read by make lint after the RTL.

// The slice's scan inputs are ports only in the RTL: the chains are
// stitched into the netlist by the layout flow (Veldt-LSU integration,
// Scan), so the RTL reads no scan_in.
lint_off -rule UNUSEDSIGNAL -file "*/slice/lsu_slice.sv" -match "*'scan_in'*"

// The packer's last-beat flag is left open in the slice: the write path
// tells a block's beats apart by beat_sector and counts them from
// beat_code.
lint_off -rule PINCONNECTEMPTY -file "*/slice/lsu_slice.sv" -match "*'beat_last'*"
