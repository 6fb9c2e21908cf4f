diff --git a/rtl/slice/lsu_slice.sv b/rtl/slice/lsu_slice.sv
index d02e8ae..27b92e3 100644
--- a/rtl/slice/lsu_slice.sv
+++ b/rtl/slice/lsu_slice.sv
@@ -132,8 +132,10 @@ module lsu_slice
   logic store_head;
   logic store_present;
   logic store_absent;
+  logic store_cleared;
   logic store_accept;
   logic store_through;
+  logic store_deferred;
   logic whole_mark;
   logic refill_blocked;
   logic drop_mark;
@@ -161,6 +163,7 @@ module lsu_slice
   logic early_reserve;
   logic early_bank;
   logic early_mark;
+  logic early_keep;
   logic [2:0] early_slot;
   logic [2:0] early_block;
   logic encode_start;
@@ -213,8 +216,10 @@ module lsu_slice
     .store_head(store_head),
     .store_present(store_present),
     .store_absent(store_absent),
+    .store_cleared(store_cleared),
     .store_accept(store_accept),
     .store_through(store_through),
+    .store_deferred(store_deferred),
     .clear_fire(clear_fire),
     .lookup_load(lookup_load),
     .push_allowed(push_allowed),
@@ -232,6 +237,7 @@ module lsu_slice
     .fill_block(fill_block),
     .drain_dirty(drain_dirty),
     .early_mark(early_mark),
+    .early_keep(early_keep),
     .early_slot(early_slot),
     .early_block(early_block),
     .whole_mark(whole_mark),
@@ -316,7 +322,9 @@ module lsu_slice
   end
 
   // A load that will be in the lookup stage next cycle is on the request input or,
-  // while req_ready is low, in the input's spare register.
+  // while req_ready is low, in the input's spare register, and the head leaves this
+  // cycle. A load behind a head that waits must not hold off the picks' writes, since
+  // the head may wait for the encoder, which can need the bank that a pick holds.
   logic spare_load;
   logic load_arriving;
 
@@ -328,7 +336,7 @@ module lsu_slice
     end
   end
 
-  assign load_arriving = (req_valid && req_op == OP_LOAD) || (!req_ready && spare_load);
+  assign load_arriving = ((req_valid && req_op == OP_LOAD) || (!req_ready && spare_load)) && (!head_valid || head_go);
 
   // store merge and write-back buffer
   logic drain_merging;
@@ -337,6 +345,9 @@ module lsu_slice
   logic [1:0] drain_write;
   logic [1:0][7:0] drain_address;
   logic [1:0][127:0] drain_data;
+  logic [1:0] clear_write;
+  logic [7:0] clear_address;
+  logic [127:0] clear_data;
   logic buffer_refill_request;
   logic pair_valid;
 
@@ -354,9 +365,12 @@ module lsu_slice
     .store_data(head_data),
     .store_present(store_present),
     .store_absent(store_absent),
+    .store_cleared(store_cleared),
+    .clear_color(clear_color),
     .store_bank_free(!load_bank_busy[load_on_bank1]),
     .store_accept(store_accept),
     .store_through(store_through),
+    .store_deferred(store_deferred),
     .clear_fire(clear_fire),
     .clear_slot(hit_slot),
     .push_allowed(push_allowed),
@@ -386,12 +400,16 @@ module lsu_slice
     .drain_write(drain_write),
     .drain_address(drain_address),
     .drain_data(drain_data),
+    .clear_write(clear_write),
+    .clear_address(clear_address),
+    .clear_data(clear_data),
     .bank_data(bank_data),
     .merged_word(load_data),
     .drain_dirty(drain_dirty),
     .early_reserve(early_reserve),
     .early_bank(early_bank),
     .early_mark(early_mark),
+    .early_keep(early_keep),
     .early_slot(early_slot),
     .early_block(early_block),
     .bypass_mask(bypass_mask),
@@ -646,8 +664,9 @@ module lsu_slice
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
-      encoder_bank_free[b] = !drain_use[b] && !refill_write && !(lookup_bank_request && !request_was_parked && load_on_bank1 == b[0]);
-      load_bank_busy[b] = drain_use[b] || refill_write || encoder_use[b];
+      encoder_bank_free[b] = !drain_use[b] && !refill_write && !clear_write[b]
+                          && !(lookup_bank_request && !request_was_parked && load_on_bank1 == b[0]);
+      load_bank_busy[b] = drain_use[b] || refill_write || clear_write[b] || encoder_use[b];
     end
   end
 
@@ -699,7 +718,7 @@ module lsu_slice
     .beat_tag(beat_tag)
   );
 
-  // tile banks, drains, then refills, the lookup's request and the encoder
+  // tile banks, drains, then refills, deferred words, the lookup's request and the encoder
   // A refill's pair waits only for the write half of a drain's read-merge-write, and
   // new drain work waits for the pair. The encoder comes before the lookup's request
   // in the address choice only because it takes the bank of a request that waits.
@@ -713,10 +732,10 @@ module lsu_slice
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
-      bank_enable[b] = drain_use[b] || refill_write || (lookup_bank_request && load_on_bank1 == b[0]) || encoder_use[b];
+      bank_enable[b] = drain_use[b] || refill_write || clear_write[b] || (lookup_bank_request && load_on_bank1 == b[0]) || encoder_use[b];
       if (drain_use[b]) begin
         bank_write[b] = drain_write[b];
-      end else if (refill_write) begin
+      end else if (refill_write || clear_write[b]) begin
         bank_write[b] = 1'b1;
       end else begin
         bank_write[b] = store_through && load_on_bank1 == b[0];
@@ -728,6 +747,8 @@ module lsu_slice
         bank_write_data[b] = drain_data[b];
       end else if (refill_write) begin
         bank_write_data[b] = refill_data[b];
+      end else if (clear_write[b]) begin
+        bank_write_data[b] = clear_data;
       end else begin
         bank_write_data[b] = head_data;
       end
@@ -735,6 +756,8 @@ module lsu_slice
         bank_address[b] = drain_address[b];
       end else if (refill_write) begin
         bank_address[b] = refill_address;
+      end else if (clear_write[b]) begin
+        bank_address[b] = clear_address;
       end else if (encoder_use[b]) begin
         bank_address[b] = encoder_address;
       end else begin
diff --git a/rtl/slice/slice_lookup.sv b/rtl/slice/slice_lookup.sv
index da88c4c..cd196de 100644
--- a/rtl/slice/slice_lookup.sv
+++ b/rtl/slice/slice_lookup.sv
@@ -18,8 +18,10 @@ module slice_lookup
   output logic store_head,
   output logic store_present,
   output logic store_absent,
+  output logic store_cleared,
   input  logic store_accept,
   input  logic store_through,
+  input  logic store_deferred,
   output logic clear_fire,
   output logic lookup_load,
   output logic push_allowed,
@@ -37,6 +39,7 @@ module slice_lookup
   input  logic [2:0] fill_block,
   input  logic drain_dirty,
   input  logic early_mark,
+  input  logic early_keep,
   input  logic [2:0] early_slot,
   input  logic [2:0] early_block,
   input  logic whole_mark,
@@ -93,6 +96,8 @@ module slice_lookup
   logic [7:0] lru_unclean;
   logic [7:0] writeback_ready;
   logic [1:0] hit_state;
+  logic hit_cleared;
+  logic [7:0][7:0] block_cleared;
   logic hit;
   logic load_ready;
   logic clear_ready_hit;
@@ -115,10 +120,19 @@ module slice_lookup
 
   assign hit = |hit_slot;
 
+  // A block is fast-cleared when it is ABSENT and its code is fast-clear. That is known
+  // from the slot's registers before the tag compare, so it is selected beside the state.
   always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      for (int b = 0; b < 8; b++) begin
+        block_cleared[s][b] = slot_state[s][b] == BLOCK_ABSENT && slot_meta[s][4*b +: 4] == META_CLEAR;
+      end
+    end
     hit_state = '0;
+    hit_cleared = 1'b0;
     for (int s = 0; s < 8; s++) begin
       hit_state = hit_state | ({2{hit_slot[s]}} & slot_state[s][req_block]);
+      hit_cleared = hit_cleared | (hit_slot[s] && block_cleared[s][req_block]);
     end
   end
 
@@ -147,13 +161,17 @@ module slice_lookup
   assign push_allowed = !store_accept && !clear_fire && !load_launch;
   assign store_present = hit_state == BLOCK_CLEAN || hit_state == BLOCK_DIRTY;
   assign store_absent = hit_state == BLOCK_ABSENT;
-  assign request_parked = (lookup_load && !(hit && store_present)) || (store_valid && !hit);
-  assign load_ready = hit && (hit_state == BLOCK_CLEAN || hit_state == BLOCK_DIRTY) && !load_bank_busy[req_bank] && response_room;
+  assign store_cleared = hit_cleared;
+  // A load of a fast-cleared block takes CLEAR_COLOR under the open blocks' bytes and
+  // starts no refill.
+  assign request_parked = (lookup_load && !(hit && (store_present || hit_cleared))) || (store_valid && !hit);
+  assign load_ready = hit && (((hit_state == BLOCK_CLEAN || hit_state == BLOCK_DIRTY) && !load_bank_busy[req_bank]) || hit_cleared)
+                   && response_room;
   assign load_launch = lookup_load && load_ready;
   assign clear_ready_hit = |(hit_slot & clear_ready);
   // A CLEAR never fires in the cycle in which the encoder reads the first words of a block.
   assign clear_fire = lookup_clear && clear_ready_hit && !encoder_starting;
-  assign refill_load_request = lookup_load && hit && hit_state == BLOCK_ABSENT;
+  assign refill_load_request = lookup_load && hit && hit_state == BLOCK_ABSENT && !hit_cleared;
   assign miss = req_valid && !ignored && !hit;
   assign go = req_valid && (ignored || load_launch || store_accept || clear_fire);
 
@@ -172,7 +190,7 @@ module slice_lookup
     if (!rst_n) begin
       through_mark <= 1'b0;
     end else begin
-      through_mark <= store_through && store_present;
+      through_mark <= (store_through || store_deferred) && store_present;
     end
   end
 
@@ -217,7 +235,7 @@ module slice_lookup
             slot_state[s][b] <= BLOCK_ABSENT;
           end else if (drain_dirty && buffer_slot_index == 3'(s) && buffer_block == 3'(b)) begin
             slot_state[s][b] <= BLOCK_DIRTY;
-          end else if (early_mark && early_slot == 3'(s) && early_block == 3'(b)) begin
+          end else if (early_mark && early_slot == 3'(s) && early_block == 3'(b) && !(early_keep && slot_state[s][b] == BLOCK_ABSENT)) begin
             slot_state[s][b] <= BLOCK_DIRTY;
           end else if (through_mark && through_slot == 3'(s) && through_block == 3'(b)) begin
             slot_state[s][b] <= BLOCK_DIRTY;
diff --git a/rtl/slice/store_merge.sv b/rtl/slice/store_merge.sv
index 18abd98..5db409c 100644
--- a/rtl/slice/store_merge.sv
+++ b/rtl/slice/store_merge.sv
@@ -14,9 +14,12 @@ module store_merge
   input  logic [127:0] store_data,
   input  logic store_present,
   input  logic store_absent,
+  input  logic store_cleared,
+  input  logic [31:0] clear_color,
   input  logic store_bank_free,
   output logic store_accept,
   output logic store_through,
+  output logic store_deferred,
   input  logic clear_fire,
   input  logic [7:0] clear_slot,
   input  logic push_allowed,
@@ -46,12 +49,16 @@ module store_merge
   output logic [1:0] drain_write,
   output logic [1:0][7:0] drain_address,
   output logic [1:0][127:0] drain_data,
+  output logic [1:0] clear_write,
+  output logic [7:0] clear_address,
+  output logic [127:0] clear_data,
   input  logic [1:0][127:0] bank_data,
   input  logic [127:0] merged_word,
   output logic drain_dirty,
   output logic early_reserve,
   output logic early_bank,
   output logic early_mark,
+  output logic early_keep,
   output logic [2:0] early_slot,
   output logic [2:0] early_block,
   output logic [15:0] bypass_mask,
@@ -70,6 +77,9 @@ module store_merge
   logic [3:0] entry_present;
   logic [3:0] entry_was_present;
   logic [3:0] entry_absent;
+  logic [3:0] entry_cleared;
+  logic [3:0] entry_partial;
+  logic [3:0][7:0] entry_span;
   logic [3:0] settled;
   logic [3:0] droppable;
   logic [3:0] settled_now;
@@ -113,6 +123,7 @@ module store_merge
   logic state_ready;
   logic [1:0] buffer_block_state;
   logic [1:0] next_buffer_state;
+  logic buffer_cleared;
 
   logic [1:0] buffer_use;
   logic [3:0] early_pick;
@@ -170,8 +181,10 @@ module store_merge
       for (int w = 0; w < 8; w++) begin
         entry_words[e][w] = |entry_mask[e][16*w +: 16];
       end
-      settled_now[e] = entry_valid[e] && (entry_words[e] & ~entry_through[e]) == 8'h00 && entry_present[e];
-      whole[e] = entry_valid[e] && (entry_words[e] & ~entry_through[e]) == 8'h00 && entry_absent[e] && (&entry_mask[e]);
+      entry_span[e] = entry_cleared[e] ? 8'hFF : entry_words[e];
+      settled_now[e] = entry_valid[e] && (entry_span[e] & ~entry_through[e]) == 8'h00 && entry_present[e];
+      whole[e] = entry_valid[e] && (entry_span[e] & ~entry_through[e]) == 8'h00 && entry_absent[e]
+              && (entry_cleared[e] || (&entry_mask[e]));
     end
     for (int e = 0; e < 4; e++) begin
       oldest_droppable[e] = droppable[e];
@@ -240,6 +253,97 @@ module store_merge
   assign store_through = store_fire && (&store_mask) && (store_present || (store_absent && !fill_start))
                        && !buffer_holds_store && store_bank_free;
 
+  // stores into fast-cleared blocks
+  // An entry that opens on an ABSENT fast-clear block that the buffer does not hold
+  // drains over CLEAR_COLOR and never reads the bank, because it then holds every byte
+  // written to the block since its CLEAR. The choice is made once, at the opening, so
+  // that an entry opened behind the buffer's copy never writes CLEAR_COLOR over it.
+  logic store_into_cleared;
+  logic word_written;
+  logic [1:0] clear_writing;
+  logic [3:0][7:0] clear_done;
+  logic clear_valid;
+  logic clear_bank;
+  logic [3:0] clear_entry;
+  logic [2:0] clear_word;
+
+  always_comb begin
+    store_into_cleared = !any_match && store_cleared;
+    word_written = 1'b0;
+    for (int e = 0; e < 4; e++) begin
+      store_into_cleared = store_into_cleared | (entry_match[e] && entry_cleared[e]);
+      word_written = word_written | (entry_match[e] && entry_words[e][store_word]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_cleared <= '0;
+      entry_partial <= '0;
+    end else begin
+      for (int e = 0; e < 4; e++) begin
+        if (entry_write[e] && !entry_match[e]) begin
+          entry_cleared[e] <= store_cleared && !buffer_holds_store;
+        end
+        if (entry_write[e]) begin
+          entry_partial[e] <= (entry_match[e] && entry_partial[e]) || !(&store_mask);
+        end
+      end
+    end
+  end
+
+  // The first store to a word of such an entry writes the word over CLEAR_COLOR in the
+  // next cycle, from a register, so that the pick chosen beside it can take the other
+  // bank. The write gives way to the merge writes and to a load about to look up.
+  assign store_deferred = store_fire && store_into_cleared && !word_written && !store_through
+                        && !buffer_holds_store && !refill_offered;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_valid <= 1'b0;
+    end else begin
+      clear_valid <= store_deferred && !load_arriving;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (store_fire) begin
+      clear_bank <= store_word[0] ^ store_word[1];
+      clear_address <= {entry_slot_of(hit_slot), store_block, store_word[2:1]};
+      clear_entry <= write_select;
+      clear_word <= store_word;
+    end
+  end
+
+  logic clear_data_clk;
+
+  clock_gate u_clear_data_gate (
+    .clk(clk),
+    .enable(store_valid),
+    .in_reset(!rst_n),
+    .test_enable(scan_en),
+    .gated_clk(clear_data_clk)
+  );
+
+  always_ff @(posedge clear_data_clk) begin
+    for (int j = 0; j < 16; j++) begin
+      clear_data[8*j +: 8] <= store_mask[j] ? store_data[8*j +: 8] : clear_color[8*(j % 4) +: 8];
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < 2; b++) begin
+      clear_writing[b] = clear_valid && clear_bank == b[0] && !rmw_valid[b] && !early_writing[b];
+    end
+    for (int e = 0; e < 4; e++) begin
+      for (int w = 0; w < 8; w++) begin
+        clear_done[e][w] = (|clear_writing) && clear_entry[e] && clear_word == 3'(w);
+      end
+    end
+  end
+
+  assign clear_write = clear_writing;
+
   // pushes for cleaning, settled entries first
   // The entry to push is chosen a cycle ahead and is pushed only if it is still one
   // of the cleaning slot's entries, so that the buffer's source select is a register.
@@ -318,7 +422,7 @@ module store_merge
     for (int e = 0; e < 4; e++) begin
       whole_slot = whole_slot | ({3{whole_pick[e]}} & entry_slot[e]);
       whole_block = whole_block | ({3{whole_pick[e]}} & entry_block[e]);
-      whole_next = whole_next | (whole[e] && entry_slot[e] == fill_slot && entry_block[e] == fill_block);
+      whole_next = whole_next | ((whole[e] || (entry_valid[e] && entry_cleared[e])) && entry_slot[e] == fill_slot && entry_block[e] == fill_block);
     end
   end
 
@@ -356,7 +460,7 @@ module store_merge
           entry_through[e][w] <= store_through;
         end else if (entry_write[e] && !entry_match[e]) begin
           entry_through[e][w] <= 1'b0;
-        end else if (early_done[e][w]) begin
+        end else if (early_done[e][w] || clear_done[e][w]) begin
           entry_through[e][w] <= 1'b1;
         end
       end
@@ -544,6 +648,11 @@ module store_merge
     if (fill_start && fill_slot == moved_slot && fill_block == moved_block) begin
       moved_state = BLOCK_FILL;
     end
+    // A block that the buffer writes over CLEAR_COLOR counts as DIRTY in the cycle of
+    // its last write, so that an entry taken behind it is never refilled.
+    if (buffer_valid && buffer_cleared && bank_done[0] && bank_done[1] && buffer_slot == moved_slot && buffer_block == moved_block) begin
+      moved_state = BLOCK_DIRTY;
+    end
     kept_state = slot_state[buffer_slot][buffer_block];
     if (fill_start && fill_slot == buffer_slot && fill_block == buffer_block) begin
       kept_state = BLOCK_FILL;
@@ -555,16 +664,27 @@ module store_merge
     buffer_block_state <= next_buffer_state;
   end
 
+  // A block taken from an entry that drains over CLEAR_COLOR needs no refill and no
+  // read, and its unwritten bytes are taken from CLEAR_COLOR.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      buffer_cleared <= 1'b0;
+    end else if (move) begin
+      buffer_cleared <= |(move_select & entry_cleared);
+    end
+  end
+
   assign buffer_full = &buffer_mask;
-  assign state_ready = buffer_block_state == BLOCK_CLEAN || buffer_block_state == BLOCK_DIRTY || (buffer_block_state == BLOCK_ABSENT && buffer_full);
-  assign refill_request = buffer_valid && buffer_block_state == BLOCK_ABSENT && !buffer_full;
+  assign state_ready = buffer_cleared || buffer_block_state == BLOCK_CLEAN || buffer_block_state == BLOCK_DIRTY
+                    || (buffer_block_state == BLOCK_ABSENT && buffer_full);
+  assign refill_request = buffer_valid && !buffer_cleared && buffer_block_state == BLOCK_ABSENT && !buffer_full;
 
   always_comb begin
     pending_clear = '0;
     for (int b = 0; b < 2; b++) begin
       for (int r = 0; r < 4; r++) begin
         bank_pending[b][r] = pending[2*r + (b ^ (r % 2))];
-        bank_full[b][r] = &buffer_mask[16*(2*r + (b ^ (r % 2))) +: 16];
+        bank_full[b][r] = buffer_cleared || (&buffer_mask[16*(2*r + (b ^ (r % 2))) +: 16]);
       end
       bank_pick[b] = '0;
       pick_row[b] = '0;
@@ -575,7 +695,8 @@ module store_merge
           pick_row[b] = 2'(r);
         end
       end
-      bank_work[b] = buffer_valid && state_ready && (|bank_pending[b]) && !rmw_valid[b] && !early_writing[b] && !refill_taking;
+      bank_work[b] = buffer_valid && state_ready && (|bank_pending[b]) && !rmw_valid[b] && !early_writing[b] && !clear_writing[b]
+                  && !refill_taking;
       rmw_start[b] = bank_work[b] && !(|(bank_pick[b] & bank_full[b]));
       bank_done[b] = !rmw_start[b] && ((bank_pending[b] & ~(bank_work[b] ? bank_pick[b] : 4'b0000)) == 4'b0000);
       for (int r = 0; r < 4; r++) begin
@@ -590,8 +711,12 @@ module store_merge
     for (int w = 0; w < 8; w++) begin
       moved_pending[w] = 1'b0;
       for (int e = 0; e < 4; e++) begin
-        moved_pending[w] = moved_pending[w] | (move_select[e] && entry_words[e][w] && !(entry_was_present[e] && entry_through[e][w])
-                                               && !early_done[e][w] && !early_reading[e][w]);
+        if (entry_cleared[e]) begin
+          moved_pending[w] = moved_pending[w] | (move_select[e] && !entry_through[e][w] && !early_done[e][w] && !clear_done[e][w]);
+        end else begin
+          moved_pending[w] = moved_pending[w] | (move_select[e] && entry_words[e][w] && !(entry_was_present[e] && entry_through[e][w])
+                                                 && !early_done[e][w] && !early_reading[e][w]);
+        end
       end
     end
   end
@@ -633,7 +758,13 @@ module store_merge
   // merge. An entry waits while the buffer holds its block, whose bytes are older.
   logic [3:0] entry_ready;
   logic [7:0] word_allowed;
+  logic [7:0] cleared_allowed;
+  logic store_bank;
+  logic pick_cleared;
+  logic pick_moving;
+  logic early_cleared;
   logic [3:0][7:0] early_open;
+  logic [3:0][7:0] early_first;
   logic [3:0] early_candidates;
   logic early_cancel;
 
@@ -643,13 +774,22 @@ module store_merge
     for (int b = 0; b < 2; b++) begin
       buffer_use[b] = rmw_valid[b] || bank_work[b];
     end
+    // A pick of an entry that drains over CLEAR_COLOR reads nothing and writes in the
+    // next cycle, so it keeps off the bank of the store at the head, whose deferred word
+    // takes that bank then. Such an entry writes its unwritten words early only once it
+    // holds a partly written word. An entry of whole words leaves them to the buffer,
+    // so that a stream of whole blocks still leaves the encoder half the banks.
     for (int w = 0; w < 8; w++) begin
-      word_allowed[w] = !buffer_use[w % 2 ^ (w / 2) % 2] && !early_writing[w % 2 ^ (w / 2) % 2] && !refill_offered && !load_waiting;
+      word_allowed[w] = !buffer_use[w % 2 ^ (w / 2) % 2] && !early_writing[w % 2 ^ (w / 2) % 2] && !clear_writing[w % 2 ^ (w / 2) % 2]
+                     && !refill_offered && !load_waiting;
+      cleared_allowed[w] = !buffer_use[w % 2 ^ (w / 2) % 2] && !(store_head && store_bank == 1'(w % 2 ^ (w / 2) % 2))
+                        && !refill_offered && !load_waiting;
     end
     for (int e = 0; e < 4; e++) begin
-      entry_ready[e] = entry_valid[e] && entry_was_present[e]
+      entry_ready[e] = entry_valid[e] && (entry_was_present[e] || entry_cleared[e])
                     && !(buffer_valid && buffer_slot == entry_slot[e] && buffer_block == entry_block[e]);
-      early_open[e] = {8{entry_ready[e]}} & entry_words[e] & ~entry_through[e] & word_allowed;
+      early_open[e] = {8{entry_ready[e]}} & (entry_partial[e] ? entry_span[e] : entry_words[e]) & ~entry_through[e]
+                    & (entry_cleared[e] ? cleared_allowed : word_allowed);
       early_candidates[e] = |early_open[e];
     end
     for (int e = 0; e < 4; e++) begin
@@ -660,10 +800,14 @@ module store_merge
         end
       end
     end
+    // written words first, then untouched ones, each in ascending order
+    for (int e = 0; e < 4; e++) begin
+      early_first[e] = (|(early_open[e] & entry_words[e])) ? early_open[e] & entry_words[e] : early_open[e];
+    end
     early_pick_word = '0;
     for (int w = 7; w >= 0; w--) begin
       for (int e = 0; e < 4; e++) begin
-        if (early_pick[e] && early_open[e][w]) begin
+        if (early_pick[e] && early_first[e][w]) begin
           early_pick_word = 3'(w);
         end
       end
@@ -671,19 +815,25 @@ module store_merge
     early_reserve = |early_candidates;
   end
 
+  assign store_bank = store_word[0] ^ store_word[1];
+  assign pick_cleared = |(early_pick & entry_cleared);
+
   // A pick's write is also given up while a load is about to enter the lookup stage,
   // so that it never takes the bank in the load's lookup cycle. That term comes late
   // from the request port, so it gates only the write's valid. The bank stays reserved
   // for the cycle and its read goes unused, and a hand-over to the buffer still stands.
   assign early_go = early_reserve && !load_arriving;
 
-  // A pick whose entry moves to the buffer in the same cycle is finished by the buffer.
-  // One whose entry a CLEAR drops is given up.
+  // A pick whose entry moves to the buffer in the same cycle is finished by the buffer,
+  // or left to it as a word still to write when it has read nothing. One whose entry a
+  // CLEAR drops is given up.
   always_comb begin
     early_bank = early_reserve ? early_pick_word[0] ^ early_pick_word[1] : 1'b0;
-    handover = early_reserve && move && (|(early_pick & move_select));
+    pick_moving = early_reserve && move && (|(early_pick & move_select));
+    handover = pick_moving && !pick_cleared;
     early_cancel = 1'b0;
     early_mark = early_valid;
+    early_keep = early_cleared;
     early_slot = '0;
     early_block = '0;
     for (int e = 0; e < 4; e++) begin
@@ -703,7 +853,7 @@ module store_merge
     if (!rst_n) begin
       early_valid <= 1'b0;
     end else begin
-      early_valid <= early_go && !handover && !early_cancel;
+      early_valid <= early_go && !pick_moving && !early_cancel;
     end
   end
 
@@ -711,13 +861,14 @@ module store_merge
     if (early_reserve) begin
       early_entry <= early_pick;
       early_word <= early_pick_word;
+      early_cleared <= pick_cleared;
     end
   end
 
   // bank words of the buffer, the merge row while a read-merge-write is under way
   logic [1:0] early_reading_bank;
 
-  assign early_reading_bank = {early_reserve && early_bank, early_reserve && !early_bank};
+  assign early_reading_bank = {early_reserve && !pick_cleared && early_bank, early_reserve && !pick_cleared && !early_bank};
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
@@ -740,10 +891,12 @@ module store_merge
       for (int j = 0; j < 16; j++) begin
         if (!buffer_use[b]) begin
           drain_data[b][8*j +: 8] = merged_word[8*j +: 8];
-        end else if (!rmw_valid[b] || row_mask[b][j]) begin
+        end else if (rmw_valid[b] && !row_mask[b][j]) begin
+          drain_data[b][8*j +: 8] = bank_data[b][8*j +: 8];
+        end else if (row_mask[b][j]) begin
           drain_data[b][8*j +: 8] = row_word[b][8*j +: 8];
         end else begin
-          drain_data[b][8*j +: 8] = bank_data[b][8*j +: 8];
+          drain_data[b][8*j +: 8] = clear_color[8*(j % 4) +: 8];
         end
       end
     end
@@ -763,8 +916,10 @@ module store_merge
     end
   endfunction
 
-  assign drain_dirty = |(rmw_valid | (bank_work & ~rmw_start));
-  assign drain_merging = |rmw_valid || early_valid;
+  // A block drained over CLEAR_COLOR by the buffer is marked once its last word is in,
+  // so that neither a load nor the encoder takes a word that the bank does not hold yet.
+  assign drain_dirty = buffer_cleared ? buffer_valid && bank_done[0] && bank_done[1] : |(rmw_valid | (bank_work & ~rmw_start));
+  assign drain_merging = |rmw_valid || early_valid || clear_valid;
 
   // occupancy by slot
   always_comb begin
@@ -783,6 +938,7 @@ module store_merge
   // the cycle in which a load launches, so that their contents are still the ones chosen.
   logic [3:0][7:0] bypass_entry;
   logic [7:0] bypass_buffer;
+  logic bypass_clear;
   logic [15:0] entry_word_mask;
   logic [127:0] entry_word_data;
   logic [15:0] buffer_word_mask;
@@ -795,6 +951,7 @@ module store_merge
       end
       bypass_buffer[w] <= !early_reserve && buffer_holds_store && store_word == 3'(w);
     end
+    bypass_clear <= early_reserve ? pick_cleared : store_cleared;
   end
 
   always_comb begin
@@ -810,9 +967,17 @@ module store_merge
       buffer_word_mask = buffer_word_mask | ({16{bypass_buffer[w]}} & buffer_mask[16*w +: 16]);
       buffer_word_data = buffer_word_data | ({128{bypass_buffer[w]}} & buffer_data[128*w +: 128]);
     end
-    bypass_mask = entry_word_mask | buffer_word_mask;
+    // A word of a fast-clear block that is still ABSENT takes CLEAR_COLOR under its
+    // written bytes in place of the bank's.
+    bypass_mask = entry_word_mask | buffer_word_mask | {16{bypass_clear}};
     for (int j = 0; j < 16; j++) begin
-      bypass_data[8*j +: 8] = entry_word_mask[j] ? entry_word_data[8*j +: 8] : buffer_word_data[8*j +: 8];
+      if (entry_word_mask[j]) begin
+        bypass_data[8*j +: 8] = entry_word_data[8*j +: 8];
+      end else if (buffer_word_mask[j] || !bypass_clear) begin
+        bypass_data[8*j +: 8] = buffer_word_data[8*j +: 8];
+      end else begin
+        bypass_data[8*j +: 8] = clear_color[8*(j % 4) +: 8];
+      end
     end
   end
 
