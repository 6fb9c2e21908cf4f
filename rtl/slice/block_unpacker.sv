module block_unpacker
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic start_ready,
  input  logic start_valid,
  input  logic [3:0] start_code,
  input  logic [31:0] clear_color,
  input  logic sector_valid,
  input  logic [1:0] sector_index,
  input  logic [255:0] sector_data,
  output logic pair_valid,
  input  logic pair_ready,
  output logic [1:0] pair_index,
  output logic [255:0] pair_words,
  output logic pair_last
);

  logic landing;
  logic decoding;
  logic offering;
  logic landing_next;
  logic decoding_next;
  logic offering_next;
  logic unpack_raw;
  logic [3:0] expected;
  logic [3:0] landed;
  logic [3:0] landed_next;
  logic [1:0] decode_plane;
  logic start_take;
  logic start_clear;
  logic start_compressed;
  logic sector_take;
  logic [3:0] sector_hit;

  logic header_load;
  logic header_clk;
  logic [31:0] header_base;
  logic [3:0][3:0] header_widths;
  logic [3:1][4:0] header_prefix;
  logic [3:0][3:0] widths_next;

  logic [31:0][31:0] landing_block;
  logic [4:0] plane_offset;
  logic [1023:0] shifted;
  logic [31:0][7:0] decoded;
  logic [3:0][255:0] decoded_pair;
  logic [3:0][255:0] raw_pair;
  logic [3:0] pair_select;

  // refill sequence
  assign start_take = start_ready && start_valid;
  assign start_clear = start_code == META_CLEAR;
  assign start_compressed = start_code >= 4'd1 && start_code <= 4'd4;
  assign sector_take = landing && sector_valid && expected[sector_index];

  always_comb begin
    sector_hit = '0;
    sector_hit[sector_index] = sector_take;
  end

  assign landed_next = landed | sector_hit;

  always_comb begin
    landing_next = landing;
    decoding_next = decoding;
    offering_next = offering;
    if (start_take) begin
      landing_next = !start_clear;
      decoding_next = start_clear;
    end
    if (landing && landed_next == expected) begin
      landing_next = 1'b0;
      decoding_next = !unpack_raw;
      offering_next = unpack_raw;
    end
    if (decoding && decode_plane == 2'd0) begin
      decoding_next = 1'b0;
      offering_next = 1'b1;
    end
    if (offering && pair_ready && pair_last) begin
      offering_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      landing <= 1'b0;
      decoding <= 1'b0;
      offering <= 1'b0;
      unpack_raw <= 1'b0;
      expected <= '0;
      landed <= '0;
      decode_plane <= '0;
      pair_index <= '0;
    end else begin
      start_ready <= !(landing_next || decoding_next || offering_next);
      landing <= landing_next;
      decoding <= decoding_next;
      offering <= offering_next;
      if (start_take) begin
        unpack_raw <= !start_clear && !start_compressed;
        expected <= start_compressed ? 4'((5'd1 << start_code) - 5'd1) : 4'b1111;
        landed <= '0;
        decode_plane <= 2'd3;
        pair_index <= '0;
      end else begin
        landed <= landed_next;
        if (decoding) begin
          decode_plane <= decode_plane - 2'd1;
        end
        if (offering && pair_ready) begin
          pair_index <= pair_index + 2'd1;
        end
      end
    end
  end

  // header, from sector 0 or the clear colour with zero widths
  assign header_load = start_take || (sector_take && sector_index == 2'd0 && !unpack_raw);
  assign widths_next = start_take ? 16'd0 : sector_data[47:32];

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_base <= start_take ? clear_color : sector_data[31:0];
    header_widths <= widths_next;
    header_prefix[1] <= 5'(widths_next[0]);
    header_prefix[2] <= 5'(widths_next[0]) + 5'(widths_next[1]);
    header_prefix[3] <= 5'(widths_next[0]) + 5'(widths_next[1]) + 5'(widths_next[2]);
  end

  // plane gathered from its offset
  // Planes are decoded from 3 down to 0, so decoded channel c, written to slots 8c to
  // 8c+7, never covers a plane that is still to be read.
  always_comb begin
    case (decode_plane)
      2'd1: plane_offset = header_prefix[1];
      2'd2: plane_offset = header_prefix[2];
      2'd3: plane_offset = header_prefix[3];
      default: plane_offset = 5'd0;
    endcase
  end

  always_comb begin
    shifted = landing_block;
    for (int b = 4; b >= 0; b--) begin
      if (plane_offset[b]) begin
        shifted = shifted >> (32 << b);
      end
    end
  end

  delta_decoder u_decoder (
    .plane(shifted[255:0]),
    .width(header_widths[decode_plane]),
    .base(header_base[8*decode_plane +: 8]),
    .pixels(decoded)
  );

  // Stream word k lands in slot k-2, and decoded channel c goes to slots 8c to 8c+7.
  for (genvar i = 0; i < 32; i++) begin : g_slot
    localparam int STREAM_WORD = (i + 2) % 32;
    logic slot_load;
    logic slot_clk;
    logic [31:0] slot_word;

    assign slot_load = (sector_take && sector_index == 2'(STREAM_WORD / 8))
                     || (decoding && decode_plane == 2'(i / 8));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= decoding ? decoded[4*(i%8) +: 4] : sector_data[32*(STREAM_WORD%8) +: 32];
    end

    assign landing_block[i] = slot_word;
  end

  // word pairs in block order
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        for (int c = 0; c < 4; c++) begin
          decoded_pair[p][8*(4*i+c) +: 8] = landing_block[8*c + 2*p + i/4][8*(i%4) +: 8];
        end
      end
      for (int w = 0; w < 8; w++) begin
        raw_pair[p][32*w +: 32] = landing_block[(8*p + w + 30) % 32];
      end
    end
  end

  always_comb begin
    pair_select = '0;
    pair_select[pair_index] = 1'b1;
    pair_words = '0;
    for (int p = 0; p < 4; p++) begin
      pair_words = pair_words
                 | ({256{pair_select[p] && unpack_raw}} & raw_pair[p])
                 | ({256{pair_select[p] && !unpack_raw}} & decoded_pair[p]);
    end
  end

  assign pair_valid = offering;
  assign pair_last = pair_index == 2'd3;

endmodule
