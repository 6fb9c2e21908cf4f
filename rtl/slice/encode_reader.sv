module encode_reader
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] cleaning_slots,
  input  logic [7:0][7:0][1:0] slot_state,
  input  logic [7:0][26:0] slot_tag,
  input  logic [2:0] slice_id,
  input  logic [1:0] bank_free,
  input  logic capture_ready,
  input  logic [1:0][127:0] bank_data,
  output logic [1:0] read_use,
  output logic [7:0] read_address,
  output logic [7:0] pending_slots,
  output logic busy,
  output logic starting,
  output logic encode_start,
  output logic [2:0] encode_slot,
  output logic [2:0] encode_block,
  output logic capture_valid,
  output logic capture_first,
  output logic [PIXELS_PER_CYCLE*32-1:0] capture_words,
  output logic [38:0] capture_tag
);

  localparam int WORDS_PER_GROUP = PIXELS_PER_CYCLE / 4;
  localparam int GROUPS = 8 / WORDS_PER_GROUP;
  localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);

  logic [7:0] dirty_slots;
  logic [7:0] candidate_slot;
  logic [2:0] candidate_index;
  logic [7:0] candidate_blocks;
  logic [2:0] candidate_block;
  logic candidate_valid;
  logic hint;
  logic start;
  logic [2:0] read_group;
  logic [2:0] read_slot;
  logic [2:0] read_block;
  logic [1:0] group_banks;
  logic banks_ready;
  logic read_now;
  logic first_taken;
  logic abort;

  logic attempt;
  logic [2:0] next_group;
  logic [2:0] attempt_slot;
  logic [2:0] attempt_block;
  logic accepted;
  logic words_due;
  logic first_due;
  logic [2:0] due_group;
  logic [26:0] attempt_tag;
  logic capture_was_ready;

  // dirty block of a slot being cleaned, lowest slot and block first
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      dirty_slots[s] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        dirty_slots[s] = dirty_slots[s] | (slot_state[s][b] == BLOCK_DIRTY);
      end
      dirty_slots[s] = dirty_slots[s] && cleaning_slots[s];
    end
    candidate_slot = '0;
    candidate_index = '0;
    for (int s = 7; s >= 0; s--) begin
      if (dirty_slots[s]) begin
        candidate_slot = '0;
        candidate_slot[s] = 1'b1;
        candidate_index = 3'(s);
      end
    end
    candidate_blocks = '0;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 8; b++) begin
        candidate_blocks[b] = candidate_blocks[b] | (candidate_slot[s] && slot_state[s][b] == BLOCK_DIRTY);
      end
    end
    candidate_block = '0;
    for (int b = 7; b >= 0; b--) begin
      if (candidate_blocks[b]) begin
        candidate_block = 3'(b);
      end
    end
  end

  assign candidate_valid = |dirty_slots;

  // The packer takes a first group only in a cycle in which capture_ready is 1, but
  // the banks answer a cycle after the read. A block therefore starts when the packer
  // was ready last cycle or is taking the last group of the block before, and a first
  // group that the packer refuses aborts the block, which starts again later.
  // capture_ready is taken from a register here to keep it off the bank address.
  assign hint = capture_was_ready || (words_due && due_group == LAST_GROUP && accepted);
  assign start = !attempt && candidate_valid && hint && banks_ready;
  assign starting = start;

  assign read_group = attempt ? next_group : 3'd0;
  assign read_slot = attempt ? attempt_slot : candidate_index;
  assign read_block = attempt ? attempt_block : candidate_block;

  // word pairs at 8 pixels a cycle, single words at 4
  if (WORDS_PER_GROUP == 2) begin : g_pairs
    assign group_banks = 2'b11;
    assign read_address = {read_slot, read_block, read_group[1:0]};
    assign capture_words = due_group[0] ? {bank_data[0], bank_data[1]} : {bank_data[1], bank_data[0]};
  end else begin : g_words
    assign group_banks = (read_group[0] ^ read_group[1]) ? 2'b10 : 2'b01;
    assign read_address = {read_slot, read_block, read_group[2:1]};
    assign capture_words = (due_group[0] ^ due_group[1]) ? bank_data[1] : bank_data[0];
  end

  assign banks_ready = (group_banks & bank_free) == group_banks;
  assign read_now = start || (attempt && banks_ready);
  assign read_use = read_now ? group_banks : 2'b00;

  // capture side
  assign first_taken = first_due && capture_ready;
  assign abort = first_due && !capture_ready;
  assign capture_first = first_due;
  assign capture_valid = first_taken || (words_due && !first_due && accepted);
  assign encode_start = first_taken;
  assign encode_slot = attempt_slot;
  assign encode_block = attempt_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_was_ready <= 1'b0;
      attempt <= 1'b0;
      next_group <= '0;
      accepted <= 1'b0;
      words_due <= 1'b0;
      first_due <= 1'b0;
      due_group <= '0;
    end else begin
      capture_was_ready <= capture_ready;
      words_due <= read_now;
      first_due <= read_now && read_group == 3'd0;
      due_group <= read_group;
      if (start) begin
        attempt <= 1'b1;
        next_group <= 3'd1;
        accepted <= 1'b0;
      end else begin
        if (abort) begin
          attempt <= 1'b0;
        end else if (attempt && banks_ready) begin
          next_group <= next_group + 3'd1;
          if (next_group == LAST_GROUP) begin
            attempt <= 1'b0;
          end
        end
        if (first_taken) begin
          accepted <= 1'b1;
        end else if (abort) begin
          accepted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      attempt_slot <= candidate_index;
      attempt_block <= candidate_block;
    end
  end

  assign pending_slots = first_due ? (8'b1 << attempt_slot) : 8'b0;
  assign busy = attempt || words_due;

  assign attempt_tag = slot_tag[attempt_slot];
  assign capture_tag = {attempt_slot, attempt_block, attempt_tag, slice_id ^ attempt_tag[2:0], attempt_block};

endmodule
