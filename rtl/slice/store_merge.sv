module store_merge
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic store_valid,
  input  logic store_head,
  input  logic [7:0] hit_slot,
  input  logic [26:0] store_tile,
  input  logic [2:0] store_block,
  input  logic [2:0] store_word,
  input  logic [15:0] store_mask,
  input  logic [127:0] store_data,
  input  logic store_present,
  input  logic store_absent,
  input  logic store_bank_free,
  output logic store_accept,
  output logic store_through,
  input  logic clear_fire,
  input  logic [7:0] clear_slot,
  input  logic push_allowed,
  input  logic store_parked,
  input  logic refill_taking,
  input  logic refill_offered,
  input  logic load_waiting,
  input  logic load_arriving,
  input  logic [7:0] cleaning_slots,
  output logic [2:0] buffer_block,
  input  logic [7:0][7:0][1:0] slot_state,
  input  logic fill_start,
  input  logic [2:0] fill_slot,
  input  logic [2:0] fill_block,
  output logic refill_request,
  output logic whole_mark,
  output logic [2:0] whole_slot,
  output logic [2:0] whole_block,
  output logic refill_blocked,
  output logic drop_mark,
  output logic [2:0] drop_slot,
  output logic [2:0] drop_block,
  output logic [7:0] open_slots,
  output logic [7:0] buffer_slots,
  output logic drain_merging,
  output logic [1:0] drain_use,
  output logic [1:0] drain_write,
  output logic [1:0][7:0] drain_address,
  output logic [1:0][127:0] drain_data,
  input  logic [1:0][127:0] bank_data,
  input  logic [127:0] merged_word,
  output logic drain_dirty,
  output logic early_reserve,
  output logic early_bank,
  output logic early_mark,
  output logic [2:0] early_slot,
  output logic [2:0] early_block,
  output logic [15:0] bypass_mask,
  output logic [127:0] bypass_data
);

  logic [3:0] entry_valid;
  logic [3:0][2:0] entry_slot;
  logic [3:0][26:0] entry_tile;
  logic [3:0][2:0] entry_block;
  logic [3:0][127:0] entry_mask;
  logic [3:0][1023:0] entry_data;
  logic [5:0] entry_older;
  logic [3:0][7:0] entry_through;
  logic [3:0][7:0] entry_words;
  logic [3:0] entry_present;
  logic [3:0] entry_was_present;
  logic [3:0] entry_absent;
  logic [3:0] settled;
  logic [3:0] droppable;
  logic [3:0] settled_now;
  logic [3:0] whole;
  logic [3:0] whole_seen;
  logic [3:0] oldest_droppable;
  logic [3:0] replace_select;
  logic any_settled;
  logic push_drop;
  logic push_open;
  logic buffer_holds_store;

  logic [127:0] store_bytes;
  logic [3:0] entry_match;
  logic [3:0] first_free;
  logic [3:0] least_recent;
  logic [3:0] write_select;
  logic [3:0] entry_write;
  logic [3:0] push_candidates;
  logic [3:0] push_select;
  logic [3:0] move_select;
  logic any_match;
  logic any_free;
  logic store_fire;
  logic store_move;
  logic push_fire;
  logic move;

  logic buffer_valid;
  logic [2:0] moved_slot;
  logic [2:0] moved_block;
  logic [2:0] buffer_slot;
  logic [26:0] buffer_tile;
  logic [127:0] buffer_mask;
  logic [1023:0] buffer_data;
  logic [7:0] pending;
  logic [1:0] rmw_valid;
  logic [1:0][1:0] rmw_row;
  logic buffer_free;
  logic buffer_full;
  logic state_ready;
  logic [1:0] buffer_block_state;
  logic [1:0] next_buffer_state;

  logic [1:0] buffer_use;
  logic [3:0] early_pick;
  logic [2:0] early_pick_word;
  logic early_valid;
  logic early_go;
  logic [3:0] early_entry;
  logic [2:0] early_word;
  logic handover;
  logic [1:0] early_writing;
  logic [3:0][7:0] early_done;
  logic [3:0][7:0] early_reading;

  // bytes of the store within the block
  always_comb begin
    for (int k = 0; k < 128; k++) begin
      store_bytes[k] = store_word == 3'(k / 16) && store_mask[k % 16];
    end
  end

  // entry choice
  // Each entry keeps its tile's tag, so that a match needs no slot lookup first.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_match[e] = entry_valid[e] && entry_tile[e] == store_tile && entry_block[e] == store_block;
    end
  end

  assign any_match = |entry_match;
  assign any_free = !(&entry_valid);

  always_comb begin
    first_free = '0;
    for (int e = 3; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  // recency, one bit a pair (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), set when the lower entry was written first
  assign least_recent[0] = entry_older[0] && entry_older[1] && entry_older[2];
  assign least_recent[1] = !entry_older[0] && entry_older[3] && entry_older[4];
  assign least_recent[2] = !entry_older[1] && !entry_older[3] && entry_older[5];
  assign least_recent[3] = !entry_older[2] && !entry_older[4] && !entry_older[5];

  // An entry of a present block whose written words all reached the bank through the
  // store path is settled and is dropped without the buffer. So is an entry that holds
  // a whole absent block in the bank that way, and its block is then marked dirty.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_present[e] = slot_state[entry_slot[e]][entry_block[e]] == BLOCK_CLEAN || slot_state[entry_slot[e]][entry_block[e]] == BLOCK_DIRTY;
      entry_absent[e] = slot_state[entry_slot[e]][entry_block[e]] == BLOCK_ABSENT;
      for (int w = 0; w < 8; w++) begin
        entry_words[e][w] = |entry_mask[e][16*w +: 16];
      end
      settled_now[e] = entry_valid[e] && (entry_words[e] & ~entry_through[e]) == 8'h00 && entry_present[e];
      whole[e] = entry_valid[e] && (entry_words[e] & ~entry_through[e]) == 8'h00 && entry_absent[e] && (&entry_mask[e]);
    end
    for (int e = 0; e < 4; e++) begin
      oldest_droppable[e] = droppable[e];
      for (int f = 0; f < 4; f++) begin
        if (f != e) begin
          oldest_droppable[e] = oldest_droppable[e] && (!droppable[f] || written_before(entry_older, e, f));
        end
      end
    end
  end

  // Whether an entry's block is present is also kept a cycle, for the words that a move
  // leaves out. A present block never becomes absent under an open entry, and an entry
  // that takes a new block is counted as absent for that cycle, which writes all its words.
  always_ff @(posedge clk) begin
    entry_was_present <= entry_present & ~(entry_write & ~entry_match);
  end

  // Settling is taken from a register, and an entry written last cycle is left out
  // until its new words count. A present block leaves that state only by a CLEAR,
  // which drops the entry anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= settled_now & ~entry_write;
    end
  end

  function automatic logic written_before(input logic [5:0] table_bits, input int first, input int second);
    int low;
    int high;
    logic [2:0] pair;
    low = first < second ? first : second;
    high = first < second ? second : first;
    pair = 3'((low == 0) ? high - 1 : ((low == 1) ? high + 1 : 5));
    written_before = (first < second) ? table_bits[pair] : !table_bits[pair];
  endfunction

  assign droppable = (settled | whole_seen) & entry_valid;
  assign any_settled = |droppable;
  assign replace_select = any_settled ? oldest_droppable : least_recent;
  // A store that waited last cycle takes no entry's place, so that the entry to be
  // replaced is known early.
  assign store_accept = store_valid && (any_match || ((|hit_slot) && (any_free || (!store_parked && (any_settled || buffer_free)))));
  assign store_fire = store_accept;
  assign store_move = store_fire && !any_match && !any_free && !any_settled;

  always_comb begin
    if (any_match) begin
      write_select = entry_match;
    end else if (any_free) begin
      write_select = first_free;
    end else begin
      write_select = replace_select;
    end
  end

  assign entry_write = store_fire ? write_select : 4'b0000;

  // A whole word goes straight to its bank when the bank is free, unless the buffer
  // still holds the block, whose drain could write older bytes over it later.
  assign buffer_holds_store = buffer_valid && buffer_tile == store_tile && buffer_block == store_block;
  // An absent block takes no such word in a cycle in which a refill starts, because
  // the refill may be its own and would write over the word.
  assign store_through = store_fire && (&store_mask) && (store_present || (store_absent && !fill_start))
                       && !buffer_holds_store && store_bank_free;

  // pushes for cleaning, settled entries first
  // The entry to push is chosen a cycle ahead and is pushed only if it is still one
  // of the cleaning slot's entries, so that the buffer's source select is a register.
  logic [3:0] push_choice;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      push_candidates[e] = entry_valid[e] && cleaning_slots[entry_slot[e]];
    end
    push_select = '0;
    for (int e = 3; e >= 0; e--) begin
      if (push_candidates[e]) begin
        push_select = '0;
        push_select[e] = 1'b1;
      end
    end
    for (int e = 3; e >= 0; e--) begin
      if (push_candidates[e] && settled_now[e]) begin
        push_select = '0;
        push_select[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_choice <= '0;
    end else begin
      push_choice <= push_select & ~(entry_write & ~entry_match);
    end
  end

  // A store at the head leaves the move source to itself, so pushes wait for it.
  assign push_open = push_allowed && !(store_head && !store_parked) && (|(push_choice & push_candidates));
  assign push_drop = push_open && (|(push_choice & droppable));
  assign push_fire = push_open && !push_drop && buffer_free;
  // The choice looks only at the op, so that it is early. It drives the buffer's 1,152 bit select.
  assign move_select = (store_head && !store_parked) ? least_recent : push_choice;
  assign move = store_move || push_fire;

  // Entries that hold a whole absent block in the bank are known from a register.
  // A store to the entry or a refill that starts on its block clears it, so while it
  // is set the block is still absent and the bank holds all of it. One such block is
  // marked dirty a cycle and a dropped one at once.
  logic [3:0] fill_hit;
  logic whole_next;
  logic [3:0] whole_pick;
  logic [3:0] dropped;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fill_hit[e] = fill_start && entry_slot[e] == fill_slot && entry_block[e] == fill_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_seen <= '0;
    end else begin
      whole_seen <= whole & ~entry_write & ~fill_hit;
    end
  end

  always_comb begin
    whole_pick = '0;
    for (int e = 3; e >= 0; e--) begin
      if (whole_seen[e] && entry_valid[e]) begin
        whole_pick = '0;
        whole_pick[e] = 1'b1;
      end
    end
    whole_mark = |whole_pick;
    whole_slot = '0;
    whole_block = '0;
    whole_next = 1'b0;
    for (int e = 0; e < 4; e++) begin
      whole_slot = whole_slot | ({3{whole_pick[e]}} & entry_slot[e]);
      whole_block = whole_block | ({3{whole_pick[e]}} & entry_block[e]);
      whole_next = whole_next | (whole[e] && entry_slot[e] == fill_slot && entry_block[e] == fill_block);
    end
  end

  // The refill sequencer's block is not refilled while an entry or the buffer holds
  // it whole. This is known a cycle ahead, the next cycle's entries and buffer taken
  // at their widest, and the sequencer's block stays the same over its check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_blocked <= 1'b0;
    end else begin
      refill_blocked <= whole_next
                     || (buffer_valid && buffer_slot == fill_slot && buffer_block == fill_block && !refill_request)
                     || (move && moved_slot == fill_slot && moved_block == fill_block);
    end
  end

  always_comb begin
    dropped = (store_head && !store_parked) ? replace_select : push_choice;
    drop_mark = |(dropped & whole_seen) && ((store_fire && !any_match && !any_free) || push_drop);
    drop_slot = '0;
    drop_block = '0;
    for (int e = 0; e < 4; e++) begin
      drop_slot = drop_slot | ({3{dropped[e]}} & entry_slot[e]);
      drop_block = drop_block | ({3{dropped[e]}} & entry_block[e]);
    end
  end

  // words of each entry that the bank already holds
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int w = 0; w < 8; w++) begin
        if (fill_hit[e]) begin
          entry_through[e][w] <= 1'b0;
        end else if (entry_write[e] && store_word == 3'(w)) begin
          entry_through[e][w] <= store_through;
        end else if (entry_write[e] && !entry_match[e]) begin
          entry_through[e][w] <= 1'b0;
        end else if (early_done[e][w]) begin
          entry_through[e][w] <= 1'b1;
        end
      end
    end
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= '1;
    end else begin
      // a written entry that was free can only be the first free one
      for (int e = 0; e < 4; e++) begin
        if (!entry_valid[e]) begin
          entry_valid[e] <= store_accept && !any_match && first_free[e];
        end else if ((push_fire || push_drop) && push_choice[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (clear_fire && clear_slot[entry_slot[e]]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (entry_write[0]) begin
        entry_older[0] <= 1'b0;
        entry_older[1] <= 1'b0;
        entry_older[2] <= 1'b0;
      end
      if (entry_write[1]) begin
        entry_older[0] <= 1'b1;
        entry_older[3] <= 1'b0;
        entry_older[4] <= 1'b0;
      end
      if (entry_write[2]) begin
        entry_older[1] <= 1'b1;
        entry_older[3] <= 1'b1;
        entry_older[5] <= 1'b0;
      end
      if (entry_write[3]) begin
        entry_older[2] <= 1'b1;
        entry_older[4] <= 1'b1;
        entry_older[5] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (entry_write[e] && !any_match) begin
        entry_slot[e] <= entry_slot_of(hit_slot);
        entry_block[e] <= store_block;
      end
    end
  end

  function automatic logic [2:0] entry_slot_of(input logic [7:0] one_hot);
    entry_slot_of = '0;
    for (int s = 0; s < 8; s++) begin
      entry_slot_of = entry_slot_of | (one_hot[s] ? 3'(s) : 3'd0);
    end
  endfunction

  // entry tags, masks and bytes
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic tile_clk;
    logic [26:0] tile;
    logic mask_clk;
    logic [127:0] mask;

    clock_gate u_tile_gate (
      .clk(clk),
      .enable(entry_write[e] && !entry_match[e]),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile <= store_tile;
    end

    assign entry_tile[e] = tile;

    clock_gate u_mask_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= entry_match[e] ? (mask | store_bytes) : store_bytes;
    end

    assign entry_mask[e] = mask;

    // one gate a byte, so that a byte loads straight from the store's lane
    for (genvar k = 0; k < 128; k++) begin : g_byte
      logic byte_clk;
      logic [7:0] data_byte;

      clock_gate u_byte_gate (
        .clk(clk),
        .enable(entry_write[e] && store_bytes[k]),
        .in_reset(!rst_n),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        data_byte <= store_data[8*(k % 16) +: 8];
      end

      assign entry_data[e][8*k +: 8] = data_byte;
    end
  end

  // write-back buffer load
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(move),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= ({1024{move_select[0]}} & entry_data[0])
                 | ({1024{move_select[1]}} & entry_data[1])
                 | ({1024{move_select[2]}} & entry_data[2])
                 | ({1024{move_select[3]}} & entry_data[3]);
    buffer_mask <= ({128{move_select[0]}} & entry_mask[0])
                 | ({128{move_select[1]}} & entry_mask[1])
                 | ({128{move_select[2]}} & entry_mask[2])
                 | ({128{move_select[3]}} & entry_mask[3]);
    buffer_tile <= ({27{move_select[0]}} & entry_tile[0])
                 | ({27{move_select[1]}} & entry_tile[1])
                 | ({27{move_select[2]}} & entry_tile[2])
                 | ({27{move_select[3]}} & entry_tile[3]);
  end

  logic [2:0] next_buffer_slot;
  logic [2:0] next_buffer_block;

  assign next_buffer_slot = move ? moved_slot : buffer_slot;
  assign next_buffer_block = move ? moved_block : buffer_block;

  always_ff @(posedge clk) begin
    buffer_slot <= next_buffer_slot;
    buffer_block <= next_buffer_block;
  end

  // drain
  // Word w lies in bank w[0]^w[1] at row w[2:1], so row r of bank b holds word {r, b^r[0]}.
  logic [1:0][3:0] bank_pending;
  logic [1:0][3:0] bank_full;
  logic [1:0][3:0] bank_pick;
  logic [1:0][1:0] pick_row;
  logic [1:0] bank_work;
  logic [1:0] rmw_start;
  logic [1:0] bank_done;
  logic [7:0] pending_clear;
  logic [7:0] moved_pending;
  logic [1:0][1:0] drain_row;
  logic [1:0][127:0] row_word;
  logic [1:0][15:0] row_mask;

  // The block state of the buffer comes from a register. A refill that starts on the
  // block that the buffer takes is seen at once, and every other change of that state
  // either makes no drain possible or only delays one by a cycle.
  logic [1:0] moved_state;
  logic [1:0] kept_state;

  always_comb begin
    moved_slot = '0;
    moved_block = '0;
    moved_state = '0;
    for (int e = 0; e < 4; e++) begin
      moved_slot = moved_slot | ({3{move_select[e]}} & entry_slot[e]);
      moved_block = moved_block | ({3{move_select[e]}} & entry_block[e]);
      moved_state = moved_state | ({2{move_select[e]}} & slot_state[entry_slot[e]][entry_block[e]]);
    end
    if (fill_start && fill_slot == moved_slot && fill_block == moved_block) begin
      moved_state = BLOCK_FILL;
    end
    kept_state = slot_state[buffer_slot][buffer_block];
    if (fill_start && fill_slot == buffer_slot && fill_block == buffer_block) begin
      kept_state = BLOCK_FILL;
    end
    next_buffer_state = move ? moved_state : kept_state;
  end

  always_ff @(posedge clk) begin
    buffer_block_state <= next_buffer_state;
  end

  assign buffer_full = &buffer_mask;
  assign state_ready = buffer_block_state == BLOCK_CLEAN || buffer_block_state == BLOCK_DIRTY || (buffer_block_state == BLOCK_ABSENT && buffer_full);
  assign refill_request = buffer_valid && buffer_block_state == BLOCK_ABSENT && !buffer_full;

  always_comb begin
    pending_clear = '0;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 4; r++) begin
        bank_pending[b][r] = pending[2*r + (b ^ (r % 2))];
        bank_full[b][r] = &buffer_mask[16*(2*r + (b ^ (r % 2))) +: 16];
      end
      bank_pick[b] = '0;
      pick_row[b] = '0;
      for (int r = 3; r >= 0; r--) begin
        if (bank_pending[b][r]) begin
          bank_pick[b] = '0;
          bank_pick[b][r] = 1'b1;
          pick_row[b] = 2'(r);
        end
      end
      bank_work[b] = buffer_valid && state_ready && (|bank_pending[b]) && !rmw_valid[b] && !early_writing[b] && !refill_taking;
      rmw_start[b] = bank_work[b] && !(|(bank_pick[b] & bank_full[b]));
      bank_done[b] = !rmw_start[b] && ((bank_pending[b] & ~(bank_work[b] ? bank_pick[b] : 4'b0000)) == 4'b0000);
      for (int r = 0; r < 4; r++) begin
        pending_clear[2*r + (b ^ (r % 2))] = bank_work[b] && bank_pick[b][r];
      end
    end
  end

  assign buffer_free = !buffer_valid || (bank_done[0] && bank_done[1]);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      moved_pending[w] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        moved_pending[w] = moved_pending[w] | (move_select[e] && entry_words[e][w] && !(entry_was_present[e] && entry_through[e][w])
                                               && !early_done[e][w] && !early_reading[e][w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      pending <= '0;
      rmw_valid <= '0;
    end else begin
      if (move) begin
        buffer_valid <= 1'b1;
        pending <= moved_pending;
      end else begin
        if (buffer_free) begin
          buffer_valid <= 1'b0;
        end
        pending <= pending & ~pending_clear;
      end
      rmw_valid <= rmw_start | ({2{handover}} & {early_bank, !early_bank});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (handover && early_bank == b[0]) begin
        rmw_row[b] <= early_pick_word[2:1];
      end else if (rmw_start[b]) begin
        rmw_row[b] <= pick_row[b];
      end
    end
  end

  // write-back from the open blocks
  // Written words of open present blocks go to the banks whenever the buffer, the
  // refills and the loads leave a bank free, least recently written entry first, so
  // that an entry is mostly in the bank by the time a store needs its place. A word is
  // read in the cycle of its pick and written in the next through the load's bypass
  // merge. An entry waits while the buffer holds its block, whose bytes are older.
  logic [3:0] entry_ready;
  logic [7:0] word_allowed;
  logic [3:0][7:0] early_open;
  logic [3:0] early_candidates;
  logic early_cancel;

  assign early_writing = {early_valid && (early_word[0] ^ early_word[1]), early_valid && !(early_word[0] ^ early_word[1])};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_use[b] = rmw_valid[b] || bank_work[b];
    end
    for (int w = 0; w < 8; w++) begin
      word_allowed[w] = !buffer_use[w % 2 ^ (w / 2) % 2] && !early_writing[w % 2 ^ (w / 2) % 2] && !refill_offered && !load_waiting;
    end
    for (int e = 0; e < 4; e++) begin
      entry_ready[e] = entry_valid[e] && entry_was_present[e]
                    && !(buffer_valid && buffer_slot == entry_slot[e] && buffer_block == entry_block[e]);
      early_open[e] = {8{entry_ready[e]}} & entry_words[e] & ~entry_through[e] & word_allowed;
      early_candidates[e] = |early_open[e];
    end
    for (int e = 0; e < 4; e++) begin
      early_pick[e] = early_candidates[e];
      for (int f = 0; f < 4; f++) begin
        if (f != e) begin
          early_pick[e] = early_pick[e] && (!early_candidates[f] || written_before(entry_older, e, f));
        end
      end
    end
    early_pick_word = '0;
    for (int w = 7; w >= 0; w--) begin
      for (int e = 0; e < 4; e++) begin
        if (early_pick[e] && early_open[e][w]) begin
          early_pick_word = 3'(w);
        end
      end
    end
    early_reserve = |early_candidates;
  end

  // A pick's write is also given up while a load is about to enter the lookup stage,
  // so that it never takes the bank in the load's lookup cycle. That term comes late
  // from the request port, so it gates only the write's valid. The bank stays reserved
  // for the cycle and its read goes unused, and a hand-over to the buffer still stands.
  assign early_go = early_reserve && !load_arriving;

  // A pick whose entry moves to the buffer in the same cycle is finished by the buffer.
  // One whose entry a CLEAR drops is given up.
  always_comb begin
    early_bank = early_reserve ? early_pick_word[0] ^ early_pick_word[1] : 1'b0;
    handover = early_reserve && move && (|(early_pick & move_select));
    early_cancel = 1'b0;
    early_mark = early_valid;
    early_slot = '0;
    early_block = '0;
    for (int e = 0; e < 4; e++) begin
      early_cancel = early_cancel | (early_pick[e] && clear_fire && clear_slot[entry_slot[e]]);
      early_slot = early_slot | ({3{early_entry[e]}} & entry_slot[e]);
      early_block = early_block | ({3{early_entry[e]}} & entry_block[e]);
    end
    for (int e = 0; e < 4; e++) begin
      for (int w = 0; w < 8; w++) begin
        early_done[e][w] = early_valid && early_entry[e] && early_word == 3'(w);
        early_reading[e][w] = early_reserve && early_pick[e] && early_pick_word == 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= early_go && !handover && !early_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (early_reserve) begin
      early_entry <= early_pick;
      early_word <= early_pick_word;
    end
  end

  // bank words of the buffer, the merge row while a read-merge-write is under way
  logic [1:0] early_reading_bank;

  assign early_reading_bank = {early_reserve && early_bank, early_reserve && !early_bank};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_row[b] = rmw_valid[b] ? rmw_row[b] : pick_row[b];
      row_word[b] = '0;
      row_mask[b] = '0;
      for (int r = 0; r < 4; r++) begin
        row_word[b] = row_word[b] | ({128{drain_row[b] == 2'(r)}} & buffer_data[128*(2*r + (b ^ (r % 2))) +: 128]);
        row_mask[b] = row_mask[b] | ({16{drain_row[b] == 2'(r)}} & buffer_mask[16*(2*r + (b ^ (r % 2))) +: 16]);
      end
      drain_use[b] = buffer_use[b] || early_writing[b] || early_reading_bank[b];
      drain_write[b] = rmw_valid[b] || (bank_work[b] && !rmw_start[b]) || early_writing[b];
      if (buffer_use[b]) begin
        drain_address[b] = {buffer_slot, buffer_block, drain_row[b]};
      end else if (early_writing[b]) begin
        drain_address[b] = {early_slot, early_block, early_word[2:1]};
      end else begin
        drain_address[b] = {entry_slot_at(early_pick), entry_block_at(early_pick), early_pick_word[2:1]};
      end
      for (int j = 0; j < 16; j++) begin
        if (!buffer_use[b]) begin
          drain_data[b][8*j +: 8] = merged_word[8*j +: 8];
        end else if (!rmw_valid[b] || row_mask[b][j]) begin
          drain_data[b][8*j +: 8] = row_word[b][8*j +: 8];
        end else begin
          drain_data[b][8*j +: 8] = bank_data[b][8*j +: 8];
        end
      end
    end
  end

  function automatic logic [2:0] entry_slot_at(input logic [3:0] one_hot);
    entry_slot_at = '0;
    for (int e = 0; e < 4; e++) begin
      entry_slot_at = entry_slot_at | ({3{one_hot[e]}} & entry_slot[e]);
    end
  endfunction

  function automatic logic [2:0] entry_block_at(input logic [3:0] one_hot);
    entry_block_at = '0;
    for (int e = 0; e < 4; e++) begin
      entry_block_at = entry_block_at | ({3{one_hot[e]}} & entry_block[e]);
    end
  endfunction

  assign drain_dirty = |(rmw_valid | (bank_work & ~rmw_start));
  assign drain_merging = |rmw_valid || early_valid;

  // occupancy by slot
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      buffer_slots[s] = buffer_valid && buffer_slot == 3'(s);
      open_slots[s] = buffer_slots[s];
      for (int e = 0; e < 4; e++) begin
        open_slots[s] = open_slots[s] | (entry_valid[e] && entry_slot[e] == 3'(s));
      end
    end
  end

  // bypass for the load in the bank stage
  // The sources are chosen in the lookup cycle, or by a write-back pick, which never
  // falls in a cycle with a load in the lookup stage. No entry or buffer is loaded in
  // the cycle in which a load launches, so that their contents are still the ones chosen.
  logic [3:0][7:0] bypass_entry;
  logic [7:0] bypass_buffer;
  logic [15:0] entry_word_mask;
  logic [127:0] entry_word_data;
  logic [15:0] buffer_word_mask;
  logic [127:0] buffer_word_data;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 4; e++) begin
        bypass_entry[e][w] <= early_reserve ? early_pick[e] && early_pick_word == 3'(w) : entry_match[e] && store_word == 3'(w);
      end
      bypass_buffer[w] <= !early_reserve && buffer_holds_store && store_word == 3'(w);
    end
  end

  always_comb begin
    entry_word_mask = '0;
    entry_word_data = '0;
    buffer_word_mask = '0;
    buffer_word_data = '0;
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 4; e++) begin
        entry_word_mask = entry_word_mask | ({16{bypass_entry[e][w]}} & entry_mask[e][16*w +: 16]);
        entry_word_data = entry_word_data | ({128{bypass_entry[e][w]}} & entry_data[e][128*w +: 128]);
      end
      buffer_word_mask = buffer_word_mask | ({16{bypass_buffer[w]}} & buffer_mask[16*w +: 16]);
      buffer_word_data = buffer_word_data | ({128{bypass_buffer[w]}} & buffer_data[128*w +: 128]);
    end
    bypass_mask = entry_word_mask | buffer_word_mask;
    for (int j = 0; j < 16; j++) begin
      bypass_data[8*j +: 8] = entry_word_mask[j] ? entry_word_data[8*j +: 8] : buffer_word_data[8*j +: 8];
    end
  end

endmodule
