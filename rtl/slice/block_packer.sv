module block_packer
  import lsu_pkg::*;
#(
  parameter int TAG_BITS = 39
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic capture_ready,
  input  logic capture_valid,
  input  logic capture_first,
  input  logic [PIXELS_PER_CYCLE*32-1:0] capture_words,
  input  logic [TAG_BITS-1:0] capture_tag,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [255:0] beat_data,
  output logic [1:0] beat_sector,
  output logic beat_last,
  output logic [3:0] beat_code,
  output logic [TAG_BITS-1:0] beat_tag
);

  localparam int GROUP_BITS = PIXELS_PER_CYCLE * 32;
  localparam int GROUPS = 1024 / GROUP_BITS;
  localparam int COUNT_BITS = (GROUPS == 8) ? 3 : 2;

  logic capture_open;
  logic capture_busy;
  logic capture_full;
  logic [COUNT_BITS-1:0] capture_group;
  logic [1023:0] capture_block;
  logic [TAG_BITS-1:0] capture_block_tag;
  logic capture_start;
  logic capture_tag_clk;
  logic [3:0][3:0] block_widths;

  logic [4:0] load_prefix1;
  logic [4:0] load_prefix2;
  logic [4:0] load_prefix3;
  logic [5:0] load_end;
  logic load_raw;
  logic [1:0] load_last_sector;
  logic [3:0] load_code;

  logic pack_busy;
  logic pack_done;
  logic [1:0] pack_plane;
  logic pack_stepping;
  logic pack_load;
  logic pack_free;
  logic pack_header_clk;
  logic [31:0][31:0] pack_block;
  logic [3:0][3:0] pack_widths;
  logic [31:0] pack_base;
  logic [3:1][4:0] pack_prefix;
  logic [4:0] pack_end;
  logic pack_raw;
  logic [1:0] pack_last_sector;
  logic [3:0] pack_code;
  logic [TAG_BITS-1:0] pack_tag;

  logic [3:0] plane_width;
  logic [4:0] plane_offset;
  logic [7:0] plane_base;
  logic plane_active;
  logic [3:0] source_select;
  logic [31:1][7:0] source;
  logic [31:0][7:0] difference;
  logic [8:1] width_select;
  logic [7:0] width_above;
  logic [24:0] offset_select;
  logic [255:0] plane;
  logic [31:8][31:0] planar;
  logic [31:0][31:0] raw_rotated;
  logic [31:0][31:0] word_next;
  logic [31:0] word_placed;
  logic [31:0] word_load;

  logic send_busy;
  logic send_last;
  logic send_load;
  logic send_free;
  logic send_shift;
  logic [1:0] send_sector;
  logic [1:0] send_last_sector;
  logic [3:0] send_code;
  logic [TAG_BITS-1:0] send_tag;
  logic send_header_clk;
  logic [31:0][31:0] stream;
  logic [3:0] sector_used;
  logic [3:0][255:0] send_queue;

  // stage handshakes
  // At full rate the three registers hand over in the cycle the last beat leaves, so
  // capture_ready follows beat_ready in the same cycle.
  assign send_free = !send_busy || (beat_ready && send_last);
  assign send_load = pack_busy && pack_done && send_free;
  assign pack_free = !pack_busy || send_load;
  assign pack_load = capture_full && pack_free;
  assign capture_ready = capture_open && (!capture_busy || pack_load);

  // capture sequence
  assign capture_start = capture_valid && capture_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
      capture_busy <= 1'b0;
      capture_full <= 1'b0;
      capture_group <= '0;
    end else begin
      capture_open <= 1'b1;
      if (capture_start) begin
        capture_busy <= 1'b1;
        capture_full <= 1'b0;
        capture_group <= COUNT_BITS'(1);
      end else if (capture_valid) begin
        capture_group <= capture_group + COUNT_BITS'(1);
        capture_full <= capture_group == COUNT_BITS'(GROUPS - 1);
      end else if (pack_load) begin
        capture_busy <= 1'b0;
        capture_full <= 1'b0;
      end
    end
  end

  // capture register, one slot a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_capture
    logic slot_load;
    logic slot_clk;
    logic [GROUP_BITS-1:0] slot_words;

    assign slot_load = capture_valid && (capture_first ? (g == 0) : (capture_group == COUNT_BITS'(g)));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_words <= capture_words;
    end

    assign capture_block[GROUP_BITS*g +: GROUP_BITS] = slot_words;
  end

  clock_gate u_capture_tag_gate (
    .clk(clk),
    .enable(capture_start),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_tag_clk)
  );

  always_ff @(posedge capture_tag_clk) begin
    capture_block_tag <= capture_tag;
  end

  delta_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_valid(capture_valid),
    .group_first(capture_first),
    .group_pixels(capture_words),
    .block_base(capture_block[31:0]),
    .widths(block_widths)
  );

  // plane offsets, and the last sector of ceil((64 + 32 * sum) / 256)
  assign load_prefix1 = 5'(block_widths[0]);
  assign load_prefix2 = load_prefix1 + 5'(block_widths[1]);
  assign load_prefix3 = load_prefix2 + 5'(block_widths[2]);
  assign load_end = 6'(load_prefix3) + 6'(block_widths[3]);
  assign load_raw = load_end >= 6'd31;
  assign load_last_sector = load_raw ? 2'd3 : 2'((load_end + 6'd1) >> 3);
  assign load_code = load_raw ? META_RAW : 4'(load_last_sector) + 4'd1;

  // pack sequence, plane 0 on the load and planes 1 to 3 in place
  // The header is held apart, so packed word i is stream word i+2. Plane c ends at or
  // below word 8c+8 and never reaches the source words of a later channel.
  assign pack_stepping = pack_busy && !pack_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_busy <= 1'b0;
      pack_done <= 1'b0;
      pack_plane <= '0;
    end else begin
      if (pack_load) begin
        pack_busy <= 1'b1;
        pack_done <= 1'b0;
        pack_plane <= 2'd1;
      end else if (send_load) begin
        pack_busy <= 1'b0;
      end else if (pack_stepping) begin
        pack_plane <= pack_plane + 2'd1;
        pack_done <= pack_plane == 2'd3;
      end
    end
  end

  clock_gate u_pack_header_gate (
    .clk(clk),
    .enable(pack_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(pack_header_clk)
  );

  always_ff @(posedge pack_header_clk) begin
    pack_widths <= block_widths;
    pack_base <= capture_block[31:0];
    pack_prefix <= {load_prefix3, load_prefix2, load_prefix1};
    pack_end <= load_end[4:0];
    pack_raw <= load_raw;
    pack_last_sector <= load_last_sector;
    pack_code <= load_code;
    pack_tag <= capture_block_tag;
  end

  // plane under work
  assign plane_width = pack_stepping ? pack_widths[pack_plane] : block_widths[0];
  assign plane_base = pack_stepping ? pack_base[8*pack_plane +: 8] : capture_block[7:0];
  assign plane_active = pack_stepping ? !pack_raw : !load_raw;

  always_comb begin
    case ({pack_stepping, pack_plane})
      3'b101: plane_offset = pack_prefix[1];
      3'b110: plane_offset = pack_prefix[2];
      3'b111: plane_offset = pack_prefix[3];
      default: plane_offset = 5'd0;
    endcase
  end

  always_comb begin
    source_select = '0;
    if (pack_stepping) begin
      source_select[pack_plane] = 1'b1;
    end else begin
      source_select[0] = 1'b1;
    end
  end

  // channel source, from the capture register for plane 0 and in place after
  always_comb begin
    for (int j = 1; j < 32; j++) begin
      source[j] = ({8{source_select[0]}} & capture_block[32*j +: 8])
                | ({8{source_select[1]}} & pack_block[8 + j/4][8*(j%4) +: 8])
                | ({8{source_select[2]}} & pack_block[16 + j/4][8*(j%4) +: 8])
                | ({8{source_select[3]}} & pack_block[24 + j/4][8*(j%4) +: 8]);
    end
  end

  // pixel 0 is the base, so its field is always 0
  always_comb begin
    difference[0] = 8'd0;
    for (int j = 1; j < 32; j++) begin
      difference[j] = source[j] - plane_base;
    end
  end

  // fields packed at the plane's width
  always_comb begin
    for (int w = 1; w <= 8; w++) begin
      width_select[w] = plane_width == 4'(w);
    end
  end

  always_comb begin
    plane = '0;
    for (int w = 1; w <= 8; w++) begin
      for (int k = 0; k < 32 * w; k++) begin
        plane[k] = plane[k] | (width_select[w] & difference[k / w][k % w]);
      end
    end
  end

  // plane words placed from the plane's offset
  always_comb begin
    for (int o = 0; o < 25; o++) begin
      offset_select[o] = plane_offset == 5'(o);
    end
    for (int q = 0; q < 8; q++) begin
      width_above[q] = plane_width > 4'(q);
    end
  end

  // planar copy of channels 1 to 3, and the raw block two words down
  always_comb begin
    for (int i = 8; i < 32; i++) begin
      for (int b = 0; b < 4; b++) begin
        planar[i][8*b +: 8] = capture_block[32*(4*(i%8) + b) + 8*(i/8) +: 8];
      end
    end
    for (int i = 0; i < 32; i++) begin
      raw_rotated[i] = capture_block[32*((i+2)%32) +: 32];
    end
  end

  // next packed words
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [31:0] placed;
      placed = '0;
      word_placed[i] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (i - q >= 0 && i - q < 25) begin
          placed = placed | ({32{offset_select[i-q] && width_above[q]}} & plane[32*q +: 32]);
          word_placed[i] = word_placed[i] | (offset_select[i-q] && width_above[q]);
        end
      end
      word_next[i] = ({32{plane_active}} & placed) | ({32{!pack_stepping && load_raw}} & raw_rotated[i]);
      if (i >= 8) begin
        word_next[i] = word_next[i] | ({32{!pack_stepping && !load_raw}} & planar[i]);
      end
    end
  end

  // plane words, and past the last plane words cleared on plane 3
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      word_load[i] = pack_load;
      if (pack_stepping && !pack_raw) begin
        word_load[i] = word_placed[i] || (pack_plane == 2'd3 && i < 30 && 5'(i) >= pack_end);
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_pack_word
    logic word_clk;
    logic [31:0] word;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_load[i]),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_next[i];
    end

    assign pack_block[i] = word;
  end

  // packed stream, header first
  always_comb begin
    stream[0] = pack_raw ? pack_block[30] : pack_base;
    stream[1] = pack_raw ? pack_block[31] : {16'd0, pack_widths};
    for (int k = 2; k < 32; k++) begin
      stream[k] = pack_block[k-2];
    end
  end

  // send sequence
  assign send_shift = send_busy && beat_ready && !send_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_last <= 1'b0;
      send_sector <= '0;
    end else begin
      if (send_load) begin
        send_busy <= 1'b1;
        send_last <= pack_last_sector == 2'd0;
        send_sector <= 2'd0;
      end else if (send_busy && beat_ready) begin
        send_busy <= !send_last;
        send_last <= send_sector + 2'd1 == send_last_sector;
        send_sector <= send_sector + 2'd1;
      end
    end
  end

  clock_gate u_send_header_gate (
    .clk(clk),
    .enable(send_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(send_header_clk)
  );

  always_ff @(posedge send_header_clk) begin
    send_last_sector <= pack_last_sector;
    send_code <= pack_code;
    send_tag <= pack_tag;
  end

  // send queue, shifted down a sector a beat
  assign sector_used = {pack_last_sector == 2'd3, pack_last_sector >= 2'd2, pack_last_sector != 2'd0, 1'b1};

  for (genvar s = 0; s < 4; s++) begin : g_send_sector
    logic sector_load;
    logic sector_clk;
    logic [255:0] sector;

    if (s < 3) begin : g_shift
      assign sector_load = (send_load && sector_used[s]) || send_shift;
    end else begin : g_top
      assign sector_load = send_load && sector_used[s];
    end

    clock_gate u_sector_gate (
      .clk(clk),
      .enable(sector_load),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(sector_clk)
    );

    if (s < 3) begin : g_shift_data
      always_ff @(posedge sector_clk) begin
        sector <= send_load ? stream[8*s +: 8] : send_queue[s+1];
      end
    end else begin : g_top_data
      always_ff @(posedge sector_clk) begin
        sector <= stream[8*s +: 8];
      end
    end

    assign send_queue[s] = sector;
  end

  assign beat_valid = send_busy;
  assign beat_data = send_queue[0];
  assign beat_sector = send_sector;
  assign beat_last = send_last;
  assign beat_code = send_code;
  assign beat_tag = send_tag;

endmodule
