set platform_dir $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_128x64.lef]
set site asap7sc7p5t

# cells left out
# Scan flops come in after the floorplan and DFFHQx4 has no scan twin. Flops,
# clock gates and buffers stay LVT, and SLVT serves only logic.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*
  *DFF*_SL *ICG*_SL *BUFx*_SL *INVx*_SL *CKINV*_SL *HB*_SL}
set tap_master TAPCELL_ASAP7_75t_L
set slvt_share 0.28

# slice floorplan
set slice_width 226.368
set slice_height 112.05
set slice_utilization 0.43
set slice_core_margin 0.27
set bank_master fakeram_256x128
set meta_master fakeram7_128x64
set macro_halo 2.0
# The gap between a bank and the array above it is a whole number of M4 track
# pitches (0.048 um), which keeps the array's M4 pins on tracks.
set memory_stack_gap 1.152
set pin_layers {M3 M5}
set pin_strap_clearance 0.2
set slice_pin_order {
  configuration {cfg_valid cfg_addr* cfg_data* flush_req flush_done}
  control {rst_n slice_id*}
  request {req_valid req_ready req_op* req_core* req_tag* req_tile* req_block* req_word* req_mask* req_data*}
  response {rsp_valid rsp_ready rsp_core* rsp_tag* rsp_data*}
  clock {clk}
  read_request {l2_rd_req_valid l2_rd_req_ready l2_rd_req_addr* l2_rd_req_id*}
  read_data {l2_rd_rsp_valid l2_rd_rsp_id* l2_rd_rsp_data*}
  write_completion {l2_wr_done_valid l2_wr_done_id*}
  write {l2_wr_valid l2_wr_ready l2_wr_addr* l2_wr_mask* l2_wr_id* l2_wr_data*}
  scan {scan_en scan_in* scan_out*}
}

# taps
# Taps stand 20 um apart in a checkerboard, so that every cell has one within
# the kit's 30 um along both of its wells.
set tap_distance 20

# slice power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# slice placement
set slice_signal_layers M2-M6
set slice_clock_layers M4-M6
set slice_density 0.60
set slice_setup_margin 20

# Buffers ahead of a clock gate's clock pin, about 28 ps each at SS (Veldt-LSU
# floorplan, Clock gates on port paths). They clock the gate's registers later
# too, and registers on port paths may lie at most 45.45 ps from their mean
# arrival. The slice's request gates clock port registers, and with two
# buffers those lay 51.7 ps from the mean, so the slice takes one. At the top
# three buffers left the ingress and egress registers of cores 0 and 3 about
# 55 ps from the mean, so the top takes two.
set slice_gate_clock_buffers 1
set slice_scan_chains 4

# slice clock tree
# Clock wires are estimated on M5, where the tree will be routed, and not at
# the platform's mean over all layers.
set clock_estimate_layer M5
set slice_clock_skew 30
set slice_hold_margin 8
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_clock_offset 3.0

# top floorplan
set channel 10.368
set spine_height 89.91
set keepout_size 20.0
set keepout_offset -60.0
set keepout_layers {M1 M2 M3 M4}

# top pins
set top_pin_layer M7
set top_side_pin_layers {M4 M6}
set l2_pin_stretch 150.0

# top power grid
# The slice pitch (slice width plus channel, 236.736 um) is exactly 27 M7 pitches,
# so every slice sees its M6 straps crossed at the same places.
set m7_strap_width 0.544
set m7_strap_spacing 0.096
set m7_strap_pitch 8.768
set m7_strap_offset 4.0

# top placement
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set top_density 0.55
set top_setup_margin 20
set top_gate_clock_buffers 2
set top_scan_chains 8

# top clock tree
set top_clock_skew 30
set top_hold_margin 8

# routing
# Global routes keep a quarter of the slice's tracks free for the detailed
# router. The top's horizontal wires all run in the spine, and its long
# straight buses route with a tenth kept free.
set slice_route_adjustment 0.25
set top_route_adjustment 0.10
set slice_route_setup_margin 10
set top_route_setup_margin 10
# Sign-off read the top's port paths 22 ps worse than the routed repair did,
# so the top keeps more setup margin on extracted wires.
set slice_routed_setup_margin 5
set top_routed_setup_margin 25
# Sign-off read an input of the top 6 ps worse for hold at FF than the routed
# repair did.
set slice_routed_hold_margin 5
set top_routed_hold_margin 10

# routed ECO (flow/eco_routed.tcl)
# The kit's via resistances in ohms, as the platform's RC settings give them
# to the estimates; OpenROAD's extractor reads them from the cut layers.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# Slack that the ECO keeps on OpenROAD's extraction, in ps; the units whose
# clock gates may give back a gate buffer (the ingress and egress units hold
# the top's port registers), and how far short of zero a gate's enable may
# then fall before the setup repair.
set eco_setup_margin 6
set eco_hold_margin 3
set eco_gate_units {u_ingress* u_egress*}
set eco_gate_deficit 10

# fill
# The rows hold LVT and SLVT cells, and each needs fillers of its own Vt.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set synchronizer_first_stages {*.stage1*}
# The register clock's tree is far shorter than the core clock's, so a chain
# passes from clk to reg_clk and never back.
set scan_clock_order {clk reg_clk}
