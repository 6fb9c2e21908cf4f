module slice_lookup
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic [1:0] req_op,
  input  logic [26:0] req_tile,
  input  logic [2:0] req_block,
  input  logic req_bank,
  input  logic req_mask_any,
  output logic go,
  output logic [7:0] hit_slot,
  output logic [2:0] hit_index,
  output logic load_launch,
  output logic store_valid,
  output logic store_head,
  output logic store_present,
  output logic store_absent,
  input  logic store_accept,
  input  logic store_through,
  output logic clear_fire,
  output logic lookup_load,
  output logic push_allowed,
  output logic request_parked,
  output logic refill_load_request,
  output logic miss,
  input  logic [1:0] load_bank_busy,
  input  logic response_room,
  input  logic [7:0] open_slots,
  input  logic [7:0] buffer_slots,
  input  logic [2:0] buffer_block,
  input  logic fill_start,
  input  logic fill_done,
  input  logic [2:0] fill_slot,
  input  logic [2:0] fill_block,
  input  logic drain_dirty,
  input  logic early_mark,
  input  logic [2:0] early_slot,
  input  logic [2:0] early_block,
  input  logic whole_mark,
  input  logic [2:0] whole_slot,
  input  logic [2:0] whole_block,
  input  logic drop_mark,
  input  logic [2:0] drop_slot,
  input  logic [2:0] drop_block,
  input  logic encode_start,
  input  logic [2:0] encode_slot,
  input  logic [2:0] encode_block,
  input  logic [7:0] encode_pending,
  input  logic encoder_starting,
  input  logic code_update,
  input  logic [2:0] code_slot,
  input  logic [2:0] code_block,
  input  logic [3:0] code,
  input  logic install,
  input  logic [2:0] install_slot,
  input  logic [26:0] install_tile,
  input  logic [31:0] install_meta,
  input  logic install_meta_dirty,
  input  logic release_valid,
  input  logic [2:0] release_slot,
  input  logic release_all,
  input  logic meta_clean,
  input  logic [2:0] meta_clean_slot,
  input  logic flush_mode,
  output logic [7:0] slot_valid,
  output logic [7:0][26:0] slot_tag,
  output logic [7:0][31:0] slot_meta,
  output logic [7:0][7:0][1:0] slot_state,
  output logic [7:0] slot_clean,
  output logic victim_valid,
  output logic [2:0] victim_index,
  output logic [7:0] cleaning_slots,
  output logic writeback_valid,
  output logic [2:0] writeback_index
);

  logic [7:0][2:0] encode_count;
  logic [7:0][7:0] older;
  logic [7:0] slot_fill;
  logic [7:0] slot_encoding;
  logic [7:0] slot_quiet;
  logic [7:0] slot_meta_dirty;
  logic [7:0] slot_dirty;
  logic [7:0] touch;
  logic [7:0] clear_ready;
  logic [7:0] free_first;
  logic victim_choice_valid;
  logic [2:0] victim_choice;
  logic [7:0] lru_clean;
  logic [7:0] lru_unclean;
  logic [7:0] writeback_ready;
  logic [1:0] hit_state;
  logic hit;
  logic load_ready;
  logic clear_ready_hit;
  logic ignored;
  logic lookup_clear;
  logic through_mark;
  logic [2:0] through_slot;
  logic [2:0] through_block;
  logic [2:0] buffer_slot_index;
  logic code_changed;

  // tag compare
  always_comb begin
    hit_index = '0;
    for (int s = 0; s < 8; s++) begin
      hit_slot[s] = slot_valid[s] && slot_tag[s] == req_tile;
      hit_index = hit_index | (hit_slot[s] ? 3'(s) : 3'd0);
    end
  end

  assign hit = |hit_slot;

  always_comb begin
    hit_state = '0;
    for (int s = 0; s < 8; s++) begin
      hit_state = hit_state | ({2{hit_slot[s]}} & slot_state[s][req_block]);
    end
  end

  // slot summaries
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_fill[s] = 1'b0;
      slot_dirty[s] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        slot_fill[s] = slot_fill[s] | (slot_state[s][b] == BLOCK_FILL);
        slot_dirty[s] = slot_dirty[s] | (slot_state[s][b] == BLOCK_DIRTY);
      end
      slot_encoding[s] = encode_count[s] != 3'd0 || encode_pending[s];
      slot_quiet[s] = !slot_fill[s] && !slot_dirty[s] && !open_slots[s] && !slot_encoding[s];
      slot_clean[s] = slot_quiet[s] && !slot_meta_dirty[s];
      clear_ready[s] = !slot_fill[s] && !slot_encoding[s] && !buffer_slots[s];
    end
  end

  // request decisions
  assign ignored = req_op == 2'd3 || (req_op == OP_STORE && !req_mask_any);
  assign lookup_load = req_valid && req_op == OP_LOAD;
  assign lookup_clear = req_valid && req_op == OP_CLEAR;
  assign store_head = req_valid && req_op == OP_STORE;
  assign store_valid = store_head && req_mask_any;
  assign push_allowed = !store_accept && !clear_fire && !load_launch;
  assign store_present = hit_state == BLOCK_CLEAN || hit_state == BLOCK_DIRTY;
  assign store_absent = hit_state == BLOCK_ABSENT;
  assign request_parked = (lookup_load && !(hit && store_present)) || (store_valid && !hit);
  assign load_ready = hit && (hit_state == BLOCK_CLEAN || hit_state == BLOCK_DIRTY) && !load_bank_busy[req_bank] && response_room;
  assign load_launch = lookup_load && load_ready;
  assign clear_ready_hit = |(hit_slot & clear_ready);
  // A CLEAR never fires in the cycle in which the encoder reads the first words of a block.
  assign clear_fire = lookup_clear && clear_ready_hit && !encoder_starting;
  assign refill_load_request = lookup_load && hit && hit_state == BLOCK_ABSENT;
  assign miss = req_valid && !ignored && !hit;
  assign go = req_valid && (ignored || load_launch || store_accept || clear_fire);

  // slot of the write-back buffer
  always_comb begin
    buffer_slot_index = '0;
    for (int s = 0; s < 8; s++) begin
      buffer_slot_index = buffer_slot_index | (buffer_slots[s] ? 3'(s) : 3'd0);
    end
  end

  // A word written straight into a present block marks it dirty a cycle later. Its
  // entry stays open until then, so the slot can neither be taken nor counted clean,
  // and a CLEAR in that cycle still wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_mark <= 1'b0;
    end else begin
      through_mark <= store_through && store_present;
    end
  end

  always_ff @(posedge clk) begin
    through_slot <= hit_index;
    through_block <= req_block;
  end

  // A new code that equals the block's present code leaves the metadata as it is, so
  // re-encoding a block to its code sends no metadata write.
  assign code_changed = slot_meta[code_slot][4*code_block +: 4] != code;

  // slot state
  assign touch = install ? (8'b1 << install_slot) : ((go && !ignored) ? hit_slot : 8'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_meta_dirty <= '0;
      encode_count <= '0;
      slot_state <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (install && install_slot == 3'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (release_all || (release_valid && release_slot == 3'(s))) begin
          slot_valid[s] <= 1'b0;
        end

        if (install && install_slot == 3'(s)) begin
          slot_meta_dirty[s] <= install_meta_dirty;
        end else if ((clear_fire && hit_slot[s]) || (code_update && code_slot == 3'(s) && code_changed)) begin
          slot_meta_dirty[s] <= 1'b1;
        end else if (meta_clean && meta_clean_slot == 3'(s)) begin
          slot_meta_dirty[s] <= 1'b0;
        end

        encode_count[s] <= encode_count[s] + 3'((encode_start && encode_slot == 3'(s)) ? 1 : 0) - 3'((code_update && code_slot == 3'(s)) ? 1 : 0);

        for (int b = 0; b < 8; b++) begin
          if ((install && install_slot == 3'(s)) || (clear_fire && hit_slot[s])) begin
            slot_state[s][b] <= BLOCK_ABSENT;
          end else if (drain_dirty && buffer_slot_index == 3'(s) && buffer_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_DIRTY;
          end else if (early_mark && early_slot == 3'(s) && early_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_DIRTY;
          end else if (through_mark && through_slot == 3'(s) && through_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_DIRTY;
          end else if (whole_mark && whole_slot == 3'(s) && whole_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_DIRTY;
          end else if (drop_mark && drop_slot == 3'(s) && drop_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_DIRTY;
          end else if (fill_start && fill_slot == 3'(s) && fill_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_FILL;
          end else if (fill_done && fill_slot == 3'(s) && fill_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_CLEAN;
          end else if (encode_start && encode_slot == 3'(s) && encode_block == 3'(b)) begin
            slot_state[s][b] <= BLOCK_CLEAN;
          end
        end
      end
    end
  end

  // tags and metadata
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic tag_clk;
    logic meta_clk;
    logic meta_load;
    logic [26:0] tag;
    logic [31:0] meta;

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(install && install_slot == 3'(s)),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= install_tile;
    end

    assign slot_tag[s] = tag;

    assign meta_load = (install && install_slot == 3'(s)) || (clear_fire && hit_slot[s]) || (code_update && code_slot == 3'(s));

    clock_gate u_meta_gate (
      .clk(clk),
      .enable(meta_load),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (install && install_slot == 3'(s)) begin
        meta <= install_meta;
      end else if (clear_fire && hit_slot[s]) begin
        meta <= {8{META_CLEAR}};
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (code_block == 3'(b)) begin
            meta[4*b +: 4] <= code;
          end
        end
      end
    end

    assign slot_meta[s] = meta;
  end

  // recency, one bit a pair, set when the lower slot was used first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (touch[j]) begin
            older[i][j] <= 1'b1;
          end else if (touch[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  function automatic logic used_before(input logic [7:0][7:0] table_bits, input int first, input int second);
    if (first < second) begin
      used_before = table_bits[first][second];
    end else begin
      used_before = !table_bits[second][first];
    end
  endfunction

  // victim, cleaning and write-back choice
  always_comb begin
    free_first = '0;
    victim_choice = '0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_first = '0;
        free_first[s] = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) begin
      lru_clean[s] = slot_valid[s] && slot_clean[s];
      lru_unclean[s] = slot_valid[s] && !slot_clean[s];
      for (int t = 0; t < 8; t++) begin
        if (t != s) begin
          lru_clean[s] = lru_clean[s] && (!(slot_valid[t] && slot_clean[t]) || used_before(older, s, t));
          lru_unclean[s] = lru_unclean[s] && (!(slot_valid[t] && !slot_clean[t]) || used_before(older, s, t));
        end
      end
      writeback_ready[s] = cleaning_slots[s] && slot_valid[s] && slot_meta_dirty[s] && slot_quiet[s];
    end
    victim_choice_valid = (|free_first) || (|lru_clean);
    for (int s = 0; s < 8; s++) begin
      victim_choice = victim_choice | (((|free_first) ? free_first[s] : lru_clean[s]) ? 3'(s) : 3'd0);
    end
  end

  // The victim is taken from a register. A miss starts only after it has waited a
  // cycle, and while a miss waits no slot becomes unclean or is touched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= victim_choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    victim_index <= victim_choice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleaning_slots <= '0;
      writeback_valid <= 1'b0;
      writeback_index <= '0;
    end else begin
      if (flush_mode) begin
        cleaning_slots <= slot_valid;
      end else if (&slot_valid) begin
        cleaning_slots <= lru_unclean;
      end else begin
        cleaning_slots <= '0;
      end
      writeback_valid <= |writeback_ready;
      for (int s = 7; s >= 0; s--) begin
        if (writeback_ready[s]) begin
          writeback_index <= 3'(s);
        end
      end
    end
  end

endmodule
