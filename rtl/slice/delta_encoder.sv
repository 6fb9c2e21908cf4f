module delta_encoder
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic group_valid,
  input  logic group_first,
  input  logic [PIXELS_PER_CYCLE*32-1:0] group_pixels,
  input  logic [31:0] block_base,
  output logic [3:0][3:0] widths
);

  logic [31:0] base;
  logic [3:0][7:0] group_spread;
  logic [3:0][7:0] spread;
  logic [3:0][7:0] spread_next;
  logic spread_clk;

  // pixel 0 of the first group is the base of every channel
  assign base = group_first ? group_pixels[31:0] : block_base;

  // differences of this group
  always_comb begin
    logic [7:0] difference;
    for (int c = 0; c < 4; c++) begin
      group_spread[c] = '0;
      for (int p = 0; p < PIXELS_PER_CYCLE; p++) begin
        difference = group_pixels[32*p+8*c +: 8] - base[8*c +: 8];
        group_spread[c][6:0] = group_spread[c][6:0] | (difference[6:0] ^ {7{difference[7]}});
        group_spread[c][7] = group_spread[c][7] | difference[7];
      end
    end
  end

  // spread of the block so far
  assign spread_next = group_first ? group_spread : (spread | group_spread);

  clock_gate u_spread_gate (
    .clk(clk),
    .enable(group_valid),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= spread_next;
  end

  // signed field widths
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      widths[c] = 4'd0;
      if (spread[c][7]) begin
        widths[c] = 4'd1;
      end
      for (int b = 0; b < 7; b++) begin
        if (spread[c][b]) begin
          widths[c] = 4'(b + 2);
        end
      end
    end
  end

endmodule
