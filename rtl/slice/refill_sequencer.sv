module refill_sequencer
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,
  input  logic miss,
  input  logic [1:0] req_op,
  input  logic [26:0] req_tile,
  input  logic victim_valid,
  input  logic [2:0] victim_index,
  input  logic refill_load_request,
  input  logic [2:0] hit_index,
  input  logic [2:0] req_block,
  input  logic buffer_refill_request,
  input  logic [7:0] buffer_slots,
  input  logic [2:0] buffer_block,
  input  logic refill_blocked,
  input  logic [7:0] slot_valid,
  input  logic [7:0][26:0] slot_tag,
  input  logic [7:0][31:0] slot_meta,
  input  logic [7:0][7:0][1:0] slot_state,
  input  logic [7:0] slot_clean,
  input  logic [7:0] open_slots,
  input  logic writeback_valid,
  input  logic [2:0] writeback_index,
  output logic [32:0] refill_region,
  output logic [32:0] refill_region_next,
  input  logic refill_busy,
  output logic [29:0] writeback_tile,
  input  logic tile_busy,
  input  logic tile_written,
  input  logic write_table_empty,
  output logic fill_start,
  output logic fill_done,
  output logic [2:0] fill_slot,
  output logic [2:0] fill_block,
  input  logic start_ready,
  output logic start_valid,
  output logic [3:0] start_code,
  input  logic pair_valid,
  input  logic [1:0] pair_index,
  input  logic [255:0] pair_words,
  input  logic pair_last,
  output logic pair_ready,
  input  logic drain_merging,
  output logic refill_write,
  output logic [7:0] refill_address,
  output logic [1:0][127:0] refill_data,
  output logic read_valid,
  output logic [34:0] read_address,
  output logic [1:0] read_id,
  input  logic read_accept,
  output logic op_valid,
  input  logic op_ready,
  output logic [1:0] op_kind,
  output logic [26:0] op_tile,
  output logic [31:0] op_bits,
  input  logic done_valid,
  input  logic [31:0] done_bits,
  output logic install,
  output logic [2:0] install_slot,
  output logic [26:0] install_tile,
  output logic [31:0] install_meta,
  output logic install_meta_dirty,
  output logic release_valid,
  output logic [2:0] release_slot,
  output logic release_all,
  output logic meta_clean,
  output logic [2:0] meta_clean_slot,
  input  logic flush_active,
  input  logic pipeline_empty,
  input  logic encoder_busy,
  output logic flush_mode,
  output logic flush_complete
);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_INSTALL,
    MISS_REQUEST,
    MISS_WAIT,
    MISS_SETTLE
  } miss_state_t;

  typedef enum logic [1:0] {
    REFILL_IDLE,
    REFILL_CHECK,
    REFILL_READ,
    REFILL_WRITE
  } refill_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_CLEAN,
    FLUSH_REQUEST,
    FLUSH_WAIT,
    FLUSH_WRITES,
    FLUSH_DONE
  } flush_state_t;

  miss_state_t miss_state;
  refill_state_t refill_state;
  flush_state_t flush_state;

  logic miss_seen;
  logic [2:0] miss_slot;
  logic [26:0] miss_tile;
  logic miss_begin;
  logic miss_clear;

  logic load_request;
  logic [2:0] load_slot;
  logic [2:0] load_block;
  logic [2:0] buffer_slot_index;
  logic candidate_valid;
  logic [2:0] candidate_slot;
  logic [2:0] candidate_block;
  logic [26:0] candidate_tag;
  logic [3:0] refill_code;
  logic [2:0] code_sectors;
  logic still_wanted;
  logic block_absent;
  logic check_settled;
  logic refill_begin;
  logic [2:0] refill_slot;
  logic [2:0] refill_block;
  logic [32:0] refill_home;
  logic [2:0] refill_sectors;
  logic [1:0] read_sector;

  logic op_held;
  logic writeback_begin;
  logic tile_clear;
  logic [2:0] writeback_looked;
  logic [2:0] tile_checked;
  logic [26:0] writeback_tag;
  logic flush_begin;
  logic flush_settled;

  // miss, taken a cycle after the lookup sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_seen <= 1'b0;
    end else begin
      miss_seen <= miss;
    end
  end

  // A miss never releases a slot while a refill checks, so that the refill's slot
  // stays the one it chose.
  assign miss_begin = miss_state == MISS_IDLE && miss_seen && victim_valid && !op_held && refill_state != REFILL_CHECK;
  assign miss_clear = req_op == OP_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (miss_begin) begin
            miss_state <= miss_clear ? MISS_INSTALL : MISS_REQUEST;
          end
        end
        MISS_INSTALL: begin
          miss_state <= MISS_SETTLE;
        end
        MISS_REQUEST: begin
          if (op_ready) begin
            miss_state <= MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (done_valid) begin
            miss_state <= MISS_SETTLE;
          end
        end
        default: begin
          miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_begin) begin
      miss_slot <= victim_index;
      miss_tile <= req_tile;
    end
  end

  // A CLEAR that misses sets every code of the tile, so it installs a cycle later
  // without a read. Its clean victim stays as it is until then.
  assign install = miss_state == MISS_INSTALL || (miss_state == MISS_WAIT && done_valid);
  assign install_slot = miss_slot;
  assign install_tile = miss_tile;
  assign install_meta = (miss_state == MISS_INSTALL) ? {8{META_CLEAR}} : done_bits;
  assign install_meta_dirty = miss_state == MISS_INSTALL;
  assign release_valid = miss_begin && !miss_clear;
  assign release_slot = victim_index;

  // metadata operations, one held at a time
  // The write table is checked for the tile of the write-back slot from a register of
  // its tag, a cycle later, with a write of the tile that could be allocated in that
  // cycle taken in. The result counts only for the slot that was checked.
  always_ff @(posedge clk) begin
    writeback_tag <= slot_tag[writeback_index];
    writeback_looked <= writeback_index;
    tile_checked <= writeback_looked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_clear <= 1'b0;
    end else begin
      tile_clear <= !tile_busy && !tile_written;
    end
  end

  assign op_valid = op_held;
  assign writeback_tile = {writeback_tag, slice_id ^ writeback_tag[2:0]};
  // The slot's conditions come from the lookup's register. In that cycle its metadata
  // can only have gained bits that the next write-back carries.
  assign writeback_begin = !op_held && !miss_begin && writeback_valid
                         && tile_clear && tile_checked == writeback_index && writeback_looked == writeback_index;
  assign flush_begin = !op_held && miss_state == MISS_IDLE && flush_state == FLUSH_REQUEST;
  assign meta_clean = writeback_begin;
  assign meta_clean_slot = writeback_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_held <= 1'b0;
    end else if (miss_begin && !miss_clear) begin
      op_held <= 1'b1;
    end else if (writeback_begin || flush_begin) begin
      op_held <= 1'b1;
    end else if (op_ready) begin
      op_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_begin) begin
      op_kind <= META_OP_READ;
      op_tile <= req_tile;
    end else if (writeback_begin) begin
      op_kind <= META_OP_WRITEBACK;
      op_tile <= slot_tag[writeback_index];
    end else if (flush_begin) begin
      op_kind <= META_OP_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_begin) begin
      op_bits <= slot_meta[writeback_index];
    end
  end

  // refill choice, a waiting load first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
    end else begin
      load_request <= refill_load_request;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= hit_index;
    load_block <= req_block;
  end

  always_comb begin
    buffer_slot_index = '0;
    for (int s = 0; s < 8; s++) begin
      buffer_slot_index = buffer_slot_index | (buffer_slots[s] ? 3'(s) : 3'd0);
    end
  end

  // The choice is checked in the next cycles. A load never refills the block that the
  // write-back buffer holds whole, because the buffer overwrites all of it.
  assign candidate_valid = load_request || buffer_refill_request;
  assign candidate_slot = load_request ? load_slot : buffer_slot_index;
  assign candidate_block = load_request ? load_block : buffer_block;
  assign candidate_tag = slot_tag[candidate_slot];

  // The block's region is taken a cycle before the start and checked against the write
  // table from that register. The code is read at the start, after any CLEAR.
  always_ff @(posedge clk) begin
    if (refill_state == REFILL_IDLE && candidate_valid) begin
      refill_slot <= candidate_slot;
      refill_block <= candidate_block;
      refill_home <= {candidate_tag, slice_id ^ candidate_tag[2:0], candidate_block};
    end
  end

  assign refill_code = slot_meta[refill_slot][4*refill_block +: 4];

  always_comb begin
    if (refill_code == META_CLEAR) begin
      code_sectors = 3'd0;
    end else if (refill_code >= 4'd1 && refill_code <= 4'd4) begin
      code_sectors = refill_code[2:0];
    end else begin
      code_sectors = 3'd4;
    end
  end

  // The block's state is taken from a register. Only this sequencer moves an absent
  // block to FILL, and every way to DIRTY passes through the buffer or an entry that
  // holds the whole block in the bank, which the store merge checks as they are now.
  always_ff @(posedge clk) begin
    block_absent <= slot_valid[refill_slot] && slot_state[refill_slot][refill_block] == BLOCK_ABSENT;
  end

  assign still_wanted = block_absent && !refill_blocked;
  assign refill_region = refill_home;
  assign refill_region_next = (refill_state == REFILL_IDLE && candidate_valid) ? {candidate_tag, slice_id ^ candidate_tag[2:0], candidate_block} : refill_home;

  assign refill_begin = refill_state == REFILL_CHECK && check_settled && still_wanted && start_ready && !refill_busy;

  // The unpacker starts a cycle after the refill, which is still before any sector
  // can return, and its ready stays high until it is started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= refill_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_begin) begin
      start_code <= refill_code;
    end
  end

  assign fill_start = refill_begin;
  assign fill_slot = refill_slot;
  assign fill_block = refill_block;

  // The region check and the block's state are one cycle behind, so a start or a
  // change of mind waits for the second cycle of the check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_settled <= 1'b0;
    end else begin
      check_settled <= refill_state == REFILL_CHECK && !refill_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_state <= REFILL_IDLE;
      read_sector <= '0;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (candidate_valid) begin
            refill_state <= REFILL_CHECK;
          end
        end
        REFILL_CHECK: begin
          if (refill_begin) begin
            refill_state <= code_sectors == 3'd0 ? REFILL_WRITE : REFILL_READ;
            read_sector <= '0;
          end else if (check_settled && !still_wanted) begin
            refill_state <= REFILL_IDLE;
          end
        end
        REFILL_READ: begin
          if (read_accept) begin
            read_sector <= read_sector + 2'd1;
            if (3'(read_sector) + 3'd1 == refill_sectors) begin
              refill_state <= REFILL_WRITE;
            end
          end
        end
        default: begin
          if (fill_done) begin
            refill_state <= REFILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (refill_begin) begin
      refill_sectors <= code_sectors;
    end
  end

  assign read_valid = refill_state == REFILL_READ;
  assign read_address = {refill_home, read_sector};
  assign read_id = read_sector;

  // A pair writes both banks. It waits only for the write half of a drain's
  // read-merge-write, and new drain work waits for it.
  assign pair_ready = refill_state == REFILL_WRITE && !drain_merging;
  assign refill_write = pair_valid && pair_ready;
  assign fill_done = refill_write && pair_last;
  assign refill_address = {refill_slot, refill_block, pair_index};
  assign refill_data[0] = pair_index[0] ? pair_words[255:128] : pair_words[127:0];
  assign refill_data[1] = pair_index[0] ? pair_words[127:0] : pair_words[255:128];

  // flush
  assign flush_settled = pipeline_empty && miss_state == MISS_IDLE && !miss_seen
                       && refill_state == REFILL_IDLE && !encoder_busy && !op_held
                       && open_slots == 8'b0 && (slot_clean | ~slot_valid) == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_active) begin
            flush_state <= FLUSH_CLEAN;
          end
        end
        FLUSH_CLEAN: begin
          if (flush_settled) begin
            flush_state <= FLUSH_REQUEST;
          end
        end
        FLUSH_REQUEST: begin
          if (flush_begin) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!op_held && done_valid) begin
            flush_state <= FLUSH_WRITES;
          end
        end
        FLUSH_WRITES: begin
          if (write_table_empty) begin
            flush_state <= FLUSH_DONE;
          end
        end
        default: begin
          if (!flush_active) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_mode = flush_state != FLUSH_IDLE && flush_state != FLUSH_DONE;
  assign release_all = flush_state == FLUSH_CLEAN && flush_settled;
  assign flush_complete = flush_state == FLUSH_DONE;

endmodule
