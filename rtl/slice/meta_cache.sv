module meta_cache
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] meta_base,
  input  logic [2:0] slice_id,
  output logic clear_done,
  input  logic op_valid,
  output logic op_ready,
  input  logic [1:0] op_kind,
  input  logic [26:0] op_tile,
  input  logic [31:0] op_bits,
  output logic done_valid,
  output logic [31:0] done_bits,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [34:0] rd_addr,
  input  logic fill_valid,
  input  logic [255:0] fill_data,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [34:0] wr_addr,
  output logic [31:0] wr_mask,
  output logic [255:0] wr_data
);

  // Way w of a tag row holds {valid, dirty, tag} in bits 22w+21 to 22w, and
  // bit 44 names the LRU way.
  localparam int WAY_BITS = 22;
  localparam int VALID_BIT = 21;
  localparam int DIRTY_BIT = 20;
  localparam int LRU_BIT = 2 * WAY_BITS;
  localparam int ROW_BITS = 2 * WAY_BITS + 1;
  localparam logic [5:0] LAST_ROW = 6'd63;

  typedef enum logic [4:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_TAG_READ,
    STATE_COMPARE,
    STATE_HIT_READ,
    STATE_HIT_CAPTURE,
    STATE_HIT_WRITE,
    STATE_WORD_WRITE,
    STATE_LINE_READ,
    STATE_LINE_CAPTURE,
    STATE_LINE_WRITE,
    STATE_FETCH_ADDRESS,
    STATE_FETCH,
    STATE_FILL_WAIT,
    STATE_INSTALL,
    STATE_FLUSH_READ,
    STATE_FLUSH_SCAN,
    STATE_FLUSH_CLEAR
  } state_t;

  state_t state;
  state_t state_next;
  logic accept;
  logic [1:0] kind;
  logic writeback;
  logic flush;
  logic [5:0] set_index;
  logic [5:0] set_index_next;
  logic way;
  logic way_next;
  logic second_pending;
  logic second_pending_next;

  logic [19:0] tile_tag;
  logic tile_half;
  logic tile_clk;
  logic [ROW_BITS-1:0] tag_row;
  logic [ROW_BITS-1:0] tag_write_row;
  logic tag_row_load;
  logic tag_row_clk;
  logic [63:0] line;
  logic [63:0] line_next;
  logic [63:0] fill_word;
  logic line_load;
  logic line_clk;
  logic [36:0] word_address;
  logic [36:0] word_address_next;
  logic [19:0] line_tag;
  logic [19:0] address_tag;
  logic address_load;
  logic address_clk;

  logic tag_enable;
  logic tag_write;
  logic [63:0] tag_read_data;
  logic data_enable;
  logic data_write;
  logic [63:0] data_read_data;
  logic clearing;

  logic [1:0] read_valid;
  logic [1:0] read_dirty;
  logic [1:0] read_match;
  logic [1:0] read_line_dirty;
  logic read_hit;
  logic hit_way;
  logic victim_way;
  logic victim_dirty;

  assign accept = op_valid && op_ready;
  assign writeback = kind == META_OP_WRITEBACK;
  assign flush = kind == META_OP_FLUSH;
  assign clearing = state == STATE_CLEAR || state == STATE_FLUSH_CLEAR;

  // tag compare on the row read last cycle
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      read_valid[w] = tag_read_data[w * WAY_BITS + VALID_BIT];
      read_dirty[w] = tag_read_data[w * WAY_BITS + DIRTY_BIT];
      read_match[w] = tag_read_data[w * WAY_BITS +: 20] == tile_tag;
    end
  end

  assign read_line_dirty = read_valid & read_dirty;
  assign read_hit = |(read_valid & read_match);
  assign hit_way = read_valid[1] && read_match[1];
  assign victim_way = read_valid[0] && (!read_valid[1] || tag_read_data[LRU_BIT]);
  assign victim_dirty = read_line_dirty[victim_way];

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_CLEAR: begin
        if (set_index == LAST_ROW) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (op_valid && op_kind == META_OP_FLUSH) begin
          state_next = STATE_FLUSH_READ;
        end else if (op_valid) begin
          state_next = STATE_TAG_READ;
        end
      end
      STATE_TAG_READ: begin
        state_next = STATE_COMPARE;
      end
      STATE_COMPARE: begin
        if (read_hit) begin
          state_next = STATE_HIT_READ;
        end else if (writeback) begin
          state_next = STATE_WORD_WRITE;
        end else if (victim_dirty) begin
          state_next = STATE_LINE_READ;
        end else begin
          state_next = STATE_FETCH;
        end
      end
      STATE_HIT_READ: begin
        state_next = STATE_HIT_CAPTURE;
      end
      STATE_HIT_CAPTURE: begin
        if (writeback) begin
          state_next = STATE_HIT_WRITE;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_HIT_WRITE: begin
        state_next = STATE_IDLE;
      end
      STATE_WORD_WRITE: begin
        if (wr_ready) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_LINE_READ: begin
        state_next = STATE_LINE_CAPTURE;
      end
      STATE_LINE_CAPTURE: begin
        state_next = STATE_LINE_WRITE;
      end
      STATE_LINE_WRITE: begin
        if (wr_ready && !flush) begin
          state_next = STATE_FETCH_ADDRESS;
        end else if (wr_ready && second_pending) begin
          state_next = STATE_LINE_READ;
        end else if (wr_ready) begin
          state_next = STATE_FLUSH_CLEAR;
        end
      end
      STATE_FETCH_ADDRESS: begin
        state_next = STATE_FETCH;
      end
      STATE_FETCH: begin
        if (rd_ready) begin
          state_next = STATE_FILL_WAIT;
        end
      end
      STATE_FILL_WAIT: begin
        if (fill_valid) begin
          state_next = STATE_INSTALL;
        end
      end
      STATE_INSTALL: begin
        state_next = STATE_IDLE;
      end
      STATE_FLUSH_READ: begin
        state_next = STATE_FLUSH_SCAN;
      end
      STATE_FLUSH_SCAN: begin
        if (|read_line_dirty) begin
          state_next = STATE_LINE_READ;
        end else begin
          state_next = STATE_FLUSH_CLEAR;
        end
      end
      STATE_FLUSH_CLEAR: begin
        if (set_index == LAST_ROW) begin
          state_next = STATE_IDLE;
        end else begin
          state_next = STATE_FLUSH_READ;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
  end

  // row and way
  always_comb begin
    set_index_next = set_index;
    if (accept && op_kind == META_OP_FLUSH) begin
      set_index_next = '0;
    end else if (accept) begin
      set_index_next = op_tile[6:1];
    end else if (clearing) begin
      set_index_next = set_index + 6'd1;
    end
  end

  always_comb begin
    way_next = way;
    second_pending_next = second_pending;
    if (state == STATE_COMPARE) begin
      way_next = read_hit ? hit_way : victim_way;
    end
    if (state == STATE_FLUSH_SCAN) begin
      way_next = !read_line_dirty[0];
      second_pending_next = &read_line_dirty;
    end
    if (state == STATE_LINE_WRITE && wr_ready && flush && second_pending) begin
      way_next = 1'b1;
      second_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      set_index <= '0;
      second_pending <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      state <= state_next;
      set_index <= set_index_next;
      second_pending <= second_pending_next;
      done_valid <= state != STATE_IDLE && state != STATE_CLEAR && state_next == STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      kind <= op_kind;
    end
    way <= way_next;
  end

  // operation tile
  clock_gate u_tile_gate (
    .clk(clk),
    .enable(accept),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_tag <= op_tile[26:7];
    tile_half <= op_tile[0];
  end

  // tag row copy
  assign tag_row_load = state == STATE_COMPARE || state == STATE_FLUSH_SCAN;

  clock_gate u_tag_row_gate (
    .clk(clk),
    .enable(tag_row_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(tag_row_clk)
  );

  always_ff @(posedge tag_row_clk) begin
    tag_row <= tag_read_data[ROW_BITS-1:0];
  end

  // line register
  // An accepted operation parks its bits in both halves, so a write-back merge
  // and a 4-byte write take them from here and need no register of their own.
  assign fill_word = fill_data[{word_address[1:0], 6'd0} +: 64];

  always_comb begin
    line_next = {op_bits, op_bits};
    if (state == STATE_HIT_CAPTURE) begin
      line_next[63:32] = writeback && tile_half ? line[63:32] : data_read_data[63:32];
      line_next[31:0] = writeback && !tile_half ? line[31:0] : data_read_data[31:0];
    end
    if (state == STATE_LINE_CAPTURE) begin
      line_next = data_read_data;
    end
    if (state == STATE_FILL_WAIT) begin
      line_next = fill_word;
    end
  end

  assign line_load = accept
    || state == STATE_HIT_CAPTURE
    || state == STATE_LINE_CAPTURE
    || (state == STATE_FILL_WAIT && fill_valid);

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= line_next;
  end

  // word address in 8-byte units
  assign line_tag = way ? tag_row[WAY_BITS +: 20] : tag_row[19:0];
  assign address_tag = state == STATE_LINE_READ ? line_tag : tile_tag;
  assign word_address_next = {meta_base, 5'd0} + {8'd0, address_tag, set_index, slice_id};

  assign address_load = state == STATE_TAG_READ
    || state == STATE_LINE_READ
    || state == STATE_FETCH_ADDRESS;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    word_address <= word_address_next;
  end

  // tag array
  assign tag_enable = clearing
    || state == STATE_TAG_READ
    || state == STATE_FLUSH_READ
    || state == STATE_HIT_READ
    || state == STATE_INSTALL;
  assign tag_write = clearing
    || state == STATE_HIT_READ
    || state == STATE_INSTALL;

  always_comb begin
    tag_write_row = tag_row;
    tag_write_row[LRU_BIT] = !way;
    if (state == STATE_HIT_READ && writeback) begin
      tag_write_row[way * WAY_BITS + DIRTY_BIT] = 1'b1;
    end
    if (state == STATE_INSTALL) begin
      tag_write_row[way * WAY_BITS +: WAY_BITS] = {1'b1, 1'b0, tile_tag};
    end
    if (clearing) begin
      tag_write_row = '0;
    end
  end

  meta_ram u_meta_tags (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address({1'b0, set_index}),
    .write_data({{(64 - ROW_BITS){1'b0}}, tag_write_row}),
    .read_data(tag_read_data)
  );

  // data array
  assign data_enable = state == STATE_HIT_READ
    || state == STATE_HIT_WRITE
    || state == STATE_LINE_READ
    || state == STATE_INSTALL;
  assign data_write = state == STATE_HIT_WRITE || state == STATE_INSTALL;

  meta_ram u_meta_data (
    .clk(clk),
    .enable(data_enable),
    .write(data_write),
    .address({set_index, way}),
    .write_data(line),
    .read_data(data_read_data)
  );

  // outputs
  assign op_ready = state == STATE_IDLE;
  assign clear_done = state != STATE_CLEAR;
  assign done_bits = tile_half ? line[63:32] : line[31:0];

  assign rd_valid = state == STATE_FETCH;
  assign rd_addr = word_address[36:2];

  // a line goes out as an 8-byte write, a tile's half as a 4-byte write
  assign wr_valid = state == STATE_LINE_WRITE || state == STATE_WORD_WRITE;
  assign wr_addr = word_address[36:2];
  assign wr_data = {4{line}};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      wr_mask[4 * lane +: 4] = {4{word_address[1:0] == lane[2:1] && (state == STATE_LINE_WRITE || tile_half == lane[0])}};
    end
  end

endmodule
