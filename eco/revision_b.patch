diff --git a/rtl/slice/block_packer.sv b/rtl/slice/block_packer.sv
index e30cff1..ff0f942 100644
--- a/rtl/slice/block_packer.sv
+++ b/rtl/slice/block_packer.sv
@@ -11,6 +11,7 @@ module block_packer
   input  logic capture_first,
   input  logic [PIXELS_PER_CYCLE*32-1:0] capture_words,
   input  logic [TAG_BITS-1:0] capture_tag,
+  input  logic minimum_base,
   output logic beat_valid,
   input  logic beat_ready,
   output logic [255:0] beat_data,
@@ -30,28 +31,40 @@ module block_packer
   logic [COUNT_BITS-1:0] capture_group;
   logic [1023:0] capture_block;
   logic [TAG_BITS-1:0] capture_block_tag;
+  logic capture_minimum_base;
   logic capture_start;
   logic capture_tag_clk;
   logic [3:0][3:0] block_widths;
-
-  logic [4:0] load_prefix1;
-  logic [4:0] load_prefix2;
-  logic [4:0] load_prefix3;
-  logic [5:0] load_end;
-  logic load_raw;
-  logic [1:0] load_last_sector;
-  logic [3:0] load_code;
+  logic [3:0][7:0] block_minimums;
+  logic [3:0][3:0] block_minimum_widths;
+
+  logic [3:0] choice_select;
+  logic [3:0][3:0] choice_widths;
+  logic [31:0] choice_base;
+  logic [4:0] choice_prefix1;
+  logic [4:0] choice_prefix2;
+  logic [4:0] choice_prefix3;
+  logic [5:0] choice_end;
+  logic choice_raw;
+  logic [1:0] choice_last_sector;
+  logic [3:0] choice_code;
 
   logic pack_busy;
+  logic pack_choosing;
   logic pack_done;
   logic [1:0] pack_plane;
   logic pack_stepping;
   logic pack_load;
   logic pack_free;
+  logic pack_header_load;
   logic pack_header_clk;
+  logic pack_tag_clk;
+  logic pack_choice_clk;
   logic [31:0][31:0] pack_block;
+  logic pack_minimum_base;
   logic [3:0][3:0] pack_widths;
   logic [31:0] pack_base;
+  logic [3:0] pack_select;
   logic [3:1][4:0] pack_prefix;
   logic [4:0] pack_end;
   logic pack_raw;
@@ -62,16 +75,14 @@ module block_packer
   logic [3:0] plane_width;
   logic [4:0] plane_offset;
   logic [7:0] plane_base;
-  logic plane_active;
   logic [3:0] source_select;
-  logic [31:1][7:0] source;
+  logic [31:0][7:0] source;
   logic [31:0][7:0] difference;
   logic [8:1] width_select;
   logic [7:0] width_above;
   logic [24:0] offset_select;
   logic [255:0] plane;
-  logic [31:8][31:0] planar;
-  logic [31:0][31:0] raw_rotated;
+  logic [31:0][31:0] planar;
   logic [31:0][31:0] word_next;
   logic [31:0] word_placed;
   logic [31:0] word_load;
@@ -86,6 +97,7 @@ module block_packer
   logic [3:0] send_code;
   logic [TAG_BITS-1:0] send_tag;
   logic send_header_clk;
+  logic [31:0][31:0] raw_stream;
   logic [31:0][31:0] stream;
   logic [3:0] sector_used;
   logic [3:0][255:0] send_queue;
@@ -157,6 +169,7 @@ module block_packer
 
   always_ff @(posedge capture_tag_clk) begin
     capture_block_tag <= capture_tag;
+    capture_minimum_base <= minimum_base;
   end
 
   delta_encoder u_encoder (
@@ -167,35 +180,53 @@ module block_packer
     .group_first(capture_first),
     .group_pixels(capture_words),
     .block_base(capture_block[31:0]),
-    .widths(block_widths)
+    .widths(block_widths),
+    .minimums(block_minimums),
+    .minimum_widths(block_minimum_widths)
   );
 
+  // base choice, in the cycle after the load
+  // The trackers take the block's last group in the load cycle at the latest, so the
+  // minimum widths are ready only now. They hold until the next block's first group
+  // reaches them.
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      choice_select[c] = pack_minimum_base && block_minimum_widths[c] < pack_widths[c];
+      choice_widths[c] = choice_select[c] ? block_minimum_widths[c] : pack_widths[c];
+      choice_base[8*c +: 8] = choice_select[c] ? block_minimums[c] : pack_base[8*c +: 8];
+    end
+  end
+
   // plane offsets, and the last sector of ceil((64 + 32 * sum) / 256)
-  assign load_prefix1 = 5'(block_widths[0]);
-  assign load_prefix2 = load_prefix1 + 5'(block_widths[1]);
-  assign load_prefix3 = load_prefix2 + 5'(block_widths[2]);
-  assign load_end = 6'(load_prefix3) + 6'(block_widths[3]);
-  assign load_raw = load_end >= 6'd31;
-  assign load_last_sector = load_raw ? 2'd3 : 2'((load_end + 6'd1) >> 3);
-  assign load_code = load_raw ? META_RAW : 4'(load_last_sector) + 4'd1;
-
-  // pack sequence, plane 0 on the load and planes 1 to 3 in place
+  assign choice_prefix1 = 5'(choice_widths[0]);
+  assign choice_prefix2 = choice_prefix1 + 5'(choice_widths[1]);
+  assign choice_prefix3 = choice_prefix2 + 5'(choice_widths[2]);
+  assign choice_end = 6'(choice_prefix3) + 6'(choice_widths[3]);
+  assign choice_raw = choice_end >= 6'd31;
+  assign choice_last_sector = choice_raw ? 2'd3 : 2'((choice_end + 6'd1) >> 3);
+  assign choice_code = choice_raw ? META_RAW : 4'(choice_last_sector) + 4'd1;
+
+  // pack sequence: planar copy on the load, the choice, then planes 0 to 3 in place
   // The header is held apart, so packed word i is stream word i+2. Plane c ends at or
   // below word 8c+8 and never reaches the source words of a later channel.
-  assign pack_stepping = pack_busy && !pack_done;
+  assign pack_stepping = pack_busy && !pack_choosing && !pack_done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pack_busy <= 1'b0;
+      pack_choosing <= 1'b0;
       pack_done <= 1'b0;
       pack_plane <= '0;
     end else begin
       if (pack_load) begin
         pack_busy <= 1'b1;
+        pack_choosing <= 1'b1;
         pack_done <= 1'b0;
-        pack_plane <= 2'd1;
+        pack_plane <= 2'd0;
       end else if (send_load) begin
         pack_busy <= 1'b0;
+      end else if (pack_choosing) begin
+        pack_choosing <= 1'b0;
       end else if (pack_stepping) begin
         pack_plane <= pack_plane + 2'd1;
         pack_done <= pack_plane == 2'd3;
@@ -203,62 +234,82 @@ module block_packer
     end
   end
 
-  clock_gate u_pack_header_gate (
+  clock_gate u_pack_tag_gate (
     .clk(clk),
     .enable(pack_load),
     .in_reset(!rst_n),
     .test_enable(scan_en),
+    .gated_clk(pack_tag_clk)
+  );
+
+  always_ff @(posedge pack_tag_clk) begin
+    pack_tag <= capture_block_tag;
+    pack_minimum_base <= capture_minimum_base;
+  end
+
+  // widths and bases: pixel 0's on the load, the chosen ones after
+  assign pack_header_load = pack_load || pack_choosing;
+
+  clock_gate u_pack_header_gate (
+    .clk(clk),
+    .enable(pack_header_load),
+    .in_reset(!rst_n),
+    .test_enable(scan_en),
     .gated_clk(pack_header_clk)
   );
 
   always_ff @(posedge pack_header_clk) begin
-    pack_widths <= block_widths;
-    pack_base <= capture_block[31:0];
-    pack_prefix <= {load_prefix3, load_prefix2, load_prefix1};
-    pack_end <= load_end[4:0];
-    pack_raw <= load_raw;
-    pack_last_sector <= load_last_sector;
-    pack_code <= load_code;
-    pack_tag <= capture_block_tag;
+    pack_widths <= pack_choosing ? choice_widths : block_widths;
+    pack_base <= pack_choosing ? choice_base : capture_block[31:0];
+  end
+
+  clock_gate u_pack_choice_gate (
+    .clk(clk),
+    .enable(pack_choosing),
+    .in_reset(!rst_n),
+    .test_enable(scan_en),
+    .gated_clk(pack_choice_clk)
+  );
+
+  always_ff @(posedge pack_choice_clk) begin
+    pack_select <= choice_select;
+    pack_prefix <= {choice_prefix3, choice_prefix2, choice_prefix1};
+    pack_end <= choice_end[4:0];
+    pack_raw <= choice_raw;
+    pack_last_sector <= choice_last_sector;
+    pack_code <= choice_code;
   end
 
   // plane under work
-  assign plane_width = pack_stepping ? pack_widths[pack_plane] : block_widths[0];
-  assign plane_base = pack_stepping ? pack_base[8*pack_plane +: 8] : capture_block[7:0];
-  assign plane_active = pack_stepping ? !pack_raw : !load_raw;
+  assign plane_width = pack_widths[pack_plane];
+  assign plane_base = pack_base[8*pack_plane +: 8];
 
   always_comb begin
-    case ({pack_stepping, pack_plane})
-      3'b101: plane_offset = pack_prefix[1];
-      3'b110: plane_offset = pack_prefix[2];
-      3'b111: plane_offset = pack_prefix[3];
+    case (pack_plane)
+      2'd1: plane_offset = pack_prefix[1];
+      2'd2: plane_offset = pack_prefix[2];
+      2'd3: plane_offset = pack_prefix[3];
       default: plane_offset = 5'd0;
     endcase
   end
 
   always_comb begin
     source_select = '0;
-    if (pack_stepping) begin
-      source_select[pack_plane] = 1'b1;
-    end else begin
-      source_select[0] = 1'b1;
-    end
+    source_select[pack_plane] = 1'b1;
   end
 
-  // channel source, from the capture register for plane 0 and in place after
+  // channel source, in place
   always_comb begin
-    for (int j = 1; j < 32; j++) begin
-      source[j] = ({8{source_select[0]}} & capture_block[32*j +: 8])
+    for (int j = 0; j < 32; j++) begin
+      source[j] = ({8{source_select[0]}} & pack_block[j/4][8*(j%4) +: 8])
                 | ({8{source_select[1]}} & pack_block[8 + j/4][8*(j%4) +: 8])
                 | ({8{source_select[2]}} & pack_block[16 + j/4][8*(j%4) +: 8])
                 | ({8{source_select[3]}} & pack_block[24 + j/4][8*(j%4) +: 8]);
     end
   end
 
-  // pixel 0 is the base, so its field is always 0
   always_comb begin
-    difference[0] = 8'd0;
-    for (int j = 1; j < 32; j++) begin
+    for (int j = 0; j < 32; j++) begin
       difference[j] = source[j] - plane_base;
     end
   end
@@ -289,16 +340,13 @@ module block_packer
     end
   end
 
-  // planar copy of channels 1 to 3, and the raw block two words down
+  // planar copy of the capture register, channel c in words 8c to 8c+7
   always_comb begin
-    for (int i = 8; i < 32; i++) begin
+    for (int i = 0; i < 32; i++) begin
       for (int b = 0; b < 4; b++) begin
         planar[i][8*b +: 8] = capture_block[32*(4*(i%8) + b) + 8*(i/8) +: 8];
       end
     end
-    for (int i = 0; i < 32; i++) begin
-      raw_rotated[i] = capture_block[32*((i+2)%32) +: 32];
-    end
   end
 
   // next packed words
@@ -313,10 +361,7 @@ module block_packer
           word_placed[i] = word_placed[i] | (offset_select[i-q] && width_above[q]);
         end
       end
-      word_next[i] = ({32{plane_active}} & placed) | ({32{!pack_stepping && load_raw}} & raw_rotated[i]);
-      if (i >= 8) begin
-        word_next[i] = word_next[i] | ({32{!pack_stepping && !load_raw}} & planar[i]);
-      end
+      word_next[i] = pack_stepping ? placed : planar[i];
     end
   end
 
@@ -349,12 +394,17 @@ module block_packer
     assign pack_block[i] = word;
   end
 
-  // packed stream, header first
+  // packed stream, header first, or a raw block's planes back in address order
   always_comb begin
-    stream[0] = pack_raw ? pack_block[30] : pack_base;
-    stream[1] = pack_raw ? pack_block[31] : {16'd0, pack_widths};
+    for (int k = 0; k < 32; k++) begin
+      for (int c = 0; c < 4; c++) begin
+        raw_stream[k][8*c +: 8] = pack_block[8*c + k/4][8*(k%4) +: 8];
+      end
+    end
+    stream[0] = pack_raw ? raw_stream[0] : pack_base;
+    stream[1] = pack_raw ? raw_stream[1] : {12'd0, pack_select, pack_widths};
     for (int k = 2; k < 32; k++) begin
-      stream[k] = pack_block[k-2];
+      stream[k] = pack_raw ? raw_stream[k] : pack_block[k-2];
     end
   end
 
diff --git a/rtl/slice/block_unpacker.sv b/rtl/slice/block_unpacker.sv
index 960dde5..8b01f53 100644
--- a/rtl/slice/block_unpacker.sv
+++ b/rtl/slice/block_unpacker.sv
@@ -38,6 +38,7 @@ module block_unpacker
   logic header_load;
   logic header_clk;
   logic [31:0] header_base;
+  logic [3:0] header_select;
   logic [3:0][3:0] header_widths;
   logic [3:1][4:0] header_prefix;
   logic [3:0][3:0] widths_next;
@@ -133,6 +134,7 @@ module block_unpacker
 
   always_ff @(posedge header_clk) begin
     header_base <= start_take ? clear_color : sector_data[31:0];
+    header_select <= start_take ? 4'd0 : sector_data[51:48];
     header_widths <= widths_next;
     header_prefix[1] <= 5'(widths_next[0]);
     header_prefix[2] <= 5'(widths_next[0]) + 5'(widths_next[1]);
@@ -164,6 +166,7 @@ module block_unpacker
     .plane(shifted[255:0]),
     .width(header_widths[decode_plane]),
     .base(header_base[8*decode_plane +: 8]),
+    .unsigned_fields(header_select[decode_plane]),
     .pixels(decoded)
   );
 
diff --git a/rtl/slice/delta_decoder.sv b/rtl/slice/delta_decoder.sv
index 9f9dbaf..71a945e 100644
--- a/rtl/slice/delta_decoder.sv
+++ b/rtl/slice/delta_decoder.sv
@@ -2,6 +2,7 @@ module delta_decoder (
   input  logic [255:0] plane,
   input  logic [3:0] width,
   input  logic [7:0] base,
+  input  logic unsigned_fields,
   output logic [31:0][7:0] pixels
 );
 
@@ -13,14 +14,14 @@ module delta_decoder (
     end
   end
 
-  // sign-extended field of each pixel, added to the base
+  // field of each pixel, sign-extended unless its base is the minimum, added to the base
   always_comb begin
     logic [7:0] field;
     for (int j = 0; j < 32; j++) begin
       field = '0;
       for (int w = 1; w <= 8; w++) begin
         for (int b = 0; b < 8; b++) begin
-          field[b] = field[b] | (width_select[w] & plane[j*w + ((b < w) ? b : w - 1)]);
+          field[b] = field[b] | (width_select[w] & (b < w || !unsigned_fields) & plane[j*w + ((b < w) ? b : w - 1)]);
         end
       end
       pixels[j] = base + field;
diff --git a/rtl/slice/delta_encoder.sv b/rtl/slice/delta_encoder.sv
index 48f82f4..7982b1d 100644
--- a/rtl/slice/delta_encoder.sv
+++ b/rtl/slice/delta_encoder.sv
@@ -8,7 +8,9 @@ module delta_encoder
   input  logic group_first,
   input  logic [PIXELS_PER_CYCLE*32-1:0] group_pixels,
   input  logic [31:0] block_base,
-  output logic [3:0][3:0] widths
+  output logic [3:0][3:0] widths,
+  output logic [3:0][7:0] minimums,
+  output logic [3:0][3:0] minimum_widths
 );
 
   logic [31:0] base;
@@ -16,6 +18,15 @@ module delta_encoder
   logic [3:0][7:0] spread;
   logic [3:0][7:0] spread_next;
   logic spread_clk;
+  logic held_valid;
+  logic held_first;
+  logic [PIXELS_PER_CYCLE*32-1:0] held_pixels;
+  logic held_clk;
+  logic [3:0][7:0] group_low;
+  logic [3:0][7:0] group_high;
+  logic [3:0][7:0] low;
+  logic [3:0][7:0] high;
+  logic range_clk;
 
   // pixel 0 of the first group is the base of every channel
   assign base = group_first ? group_pixels[31:0] : block_base;
@@ -63,4 +74,88 @@ module delta_encoder
     end
   end
 
+  // group held one cycle for the minimum and maximum
+  // The trackers work on this copy, one cycle behind the spread, because the bank's
+  // read data leaves no time for compare trees in the capture cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_valid <= 1'b0;
+    end else begin
+      held_valid <= group_valid;
+    end
+  end
+
+  clock_gate u_held_gate (
+    .clk(clk),
+    .enable(group_valid),
+    .in_reset(!rst_n),
+    .test_enable(scan_en),
+    .gated_clk(held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_first <= group_first;
+    held_pixels <= group_pixels;
+  end
+
+  // minimum and maximum of the group
+  always_comb begin
+    logic [PIXELS_PER_CYCLE-1:0][7:0] lower;
+    logic [PIXELS_PER_CYCLE-1:0][7:0] upper;
+    for (int c = 0; c < 4; c++) begin
+      for (int p = 0; p < PIXELS_PER_CYCLE; p++) begin
+        lower[p] = held_pixels[32*p+8*c +: 8];
+        upper[p] = held_pixels[32*p+8*c +: 8];
+      end
+      for (int step = 1; step < PIXELS_PER_CYCLE; step = 2 * step) begin
+        for (int p = 0; p + step < PIXELS_PER_CYCLE; p = p + 2 * step) begin
+          if (lower[p+step] < lower[p]) begin
+            lower[p] = lower[p+step];
+          end
+          if (upper[p+step] > upper[p]) begin
+            upper[p] = upper[p+step];
+          end
+        end
+      end
+      group_low[c] = lower[0];
+      group_high[c] = upper[0];
+    end
+  end
+
+  // minimum and maximum of the block so far
+  clock_gate u_range_gate (
+    .clk(clk),
+    .enable(held_valid),
+    .in_reset(!rst_n),
+    .test_enable(scan_en),
+    .gated_clk(range_clk)
+  );
+
+  always_ff @(posedge range_clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (held_first || group_low[c] < low[c]) begin
+        low[c] <= group_low[c];
+      end
+      if (held_first || group_high[c] > high[c]) begin
+        high[c] <= group_high[c];
+      end
+    end
+  end
+
+  // unsigned field widths from the minimum
+  assign minimums = low;
+
+  always_comb begin
+    logic [7:0] range;
+    for (int c = 0; c < 4; c++) begin
+      range = high[c] - low[c];
+      minimum_widths[c] = 4'd0;
+      for (int b = 0; b < 8; b++) begin
+        if (range[b]) begin
+          minimum_widths[c] = 4'(b + 1);
+        end
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/slice/lsu_slice.sv b/rtl/slice/lsu_slice.sv
index eb192e1..2a4e956 100644
--- a/rtl/slice/lsu_slice.sv
+++ b/rtl/slice/lsu_slice.sv
@@ -95,6 +95,7 @@ module lsu_slice
   // configuration
   logic [31:0] clear_color;
   logic [31:0] meta_base;
+  logic minimum_base;
   logic flush_active;
   logic flush_complete;
 
@@ -109,6 +110,7 @@ module lsu_slice
     .flush_done(flush_done),
     .clear_color(clear_color),
     .meta_base(meta_base),
+    .minimum_base(minimum_base),
     .flush_active(flush_active),
     .flush_complete(flush_complete)
   );
@@ -646,6 +648,7 @@ module lsu_slice
     .capture_first(capture_first),
     .capture_words(capture_words),
     .capture_tag(capture_tag),
+    .minimum_base(minimum_base),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
     .beat_data(beat_data),
diff --git a/rtl/slice/slice_regs.sv b/rtl/slice/slice_regs.sv
index 04dfc02..c4cc2b0 100644
--- a/rtl/slice/slice_regs.sv
+++ b/rtl/slice/slice_regs.sv
@@ -11,6 +11,7 @@ module slice_regs
   output logic flush_done,
   output logic [31:0] clear_color,
   output logic [31:0] meta_base,
+  output logic minimum_base,
   output logic flush_active,
   input  logic flush_complete
 );
@@ -50,7 +51,6 @@ module slice_regs
   end
 
   // configuration registers
-  // CTRL has no bit that acts in a slice, so a CTRL write matches neither decode.
   assign clear_color_load = config_valid && config_address == CFG_CLEAR_COLOR;
   assign meta_base_load = config_valid && config_address == CFG_META_BASE;
 
@@ -86,6 +86,15 @@ module slice_regs
     end
   end
 
+  // CTRL.MIN_BASE, written with every CTRL write
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      minimum_base <= 1'b0;
+    end else if (config_valid && config_address == CFG_CTRL) begin
+      minimum_base <= config_data[1];
+    end
+  end
+
   // flush handshake
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/tests/unit/codec_tb.sv b/tests/unit/codec_tb.sv
index f3d1384..9311349 100644
--- a/tests/unit/codec_tb.sv
+++ b/tests/unit/codec_tb.sv
@@ -38,6 +38,7 @@ module codec_tb;
   logic capture_first = 1'b0;
   logic [GROUP_BITS-1:0] capture_words = '0;
   logic [TAG_BITS-1:0] capture_tag = '0;
+  logic minimum_base = 1'b0;
   logic beat_valid;
   logic beat_ready = 1'b0;
   logic [255:0] beat_data;
@@ -72,6 +73,7 @@ module codec_tb;
     .capture_first(capture_first),
     .capture_words(capture_words),
     .capture_tag(capture_tag),
+    .minimum_base(minimum_base),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
     .beat_data(beat_data),
@@ -144,6 +146,38 @@ module codec_tb;
     return 8;
   endfunction
 
+  function automatic int minimum_width(input logic [1023:0] block, input int c);
+    logic [7:0] low;
+    logic [7:0] high;
+    int width;
+    low = 8'hff;
+    high = 8'h00;
+    for (int j = 0; j < 32; j++) begin
+      if (block[32*j+8*c +: 8] < low) begin
+        low = block[32*j+8*c +: 8];
+      end
+      if (block[32*j+8*c +: 8] > high) begin
+        high = block[32*j+8*c +: 8];
+      end
+    end
+    width = 0;
+    while (((int'(high) - int'(low)) >> width) != 0) begin
+      width++;
+    end
+    return width;
+  endfunction
+
+  function automatic logic [7:0] channel_minimum(input logic [1023:0] block, input int c);
+    logic [7:0] low;
+    low = 8'hff;
+    for (int j = 0; j < 32; j++) begin
+      if (block[32*j+8*c +: 8] < low) begin
+        low = block[32*j+8*c +: 8];
+      end
+    end
+    return low;
+  endfunction
+
   function automatic int sectors_of(input logic [3:0] code);
     if (code == 4'd0) begin
       return 0;
@@ -154,9 +188,11 @@ module codec_tb;
     return 4;
   endfunction
 
-  function automatic encoded_t encode(input logic [1023:0] block);
+  function automatic encoded_t encode(input logic [1023:0] block, input bit minimum = 1'b0);
     encoded_t result;
     int widths [4];
+    logic [3:0] select;
+    logic [31:0] base;
     int sum;
     int position;
     logic [7:0] difference;
@@ -164,6 +200,12 @@ module codec_tb;
     sum = 0;
     for (int c = 0; c < 4; c++) begin
       widths[c] = channel_width(block, c);
+      select[c] = minimum && minimum_width(block, c) < widths[c];
+      base[8*c +: 8] = block[8*c +: 8];
+      if (select[c]) begin
+        widths[c] = minimum_width(block, c);
+        base[8*c +: 8] = channel_minimum(block, c);
+      end
       sum = sum + widths[c];
     end
     if (sum >= 31) begin
@@ -172,14 +214,15 @@ module codec_tb;
       return result;
     end
     result.code = 4'((64 + 32 * sum + 255) / 256);
-    result.image[31:0] = block[31:0];
+    result.image[31:0] = base;
     for (int c = 0; c < 4; c++) begin
       result.image[32+4*c +: 4] = 4'(widths[c]);
     end
+    result.image[51:48] = select;
     position = 64;
     for (int c = 0; c < 4; c++) begin
       for (int j = 0; j < 32; j++) begin
-        difference = block[32*j+8*c +: 8] - block[8*c +: 8];
+        difference = block[32*j+8*c +: 8] - base[8*c +: 8];
         for (int b = 0; b < widths[c]; b++) begin
           result.image[position] = difference[b];
           position++;
@@ -212,7 +255,7 @@ module codec_tb;
         for (int b = 0; b < 8; b++) begin
           if (b < width) begin
             field[b] = image[position + b];
-          end else if (width > 0) begin
+          end else if (width > 0 && !image[48+c]) begin
             field[b] = image[position + width - 1];
           end
         end
@@ -262,6 +305,25 @@ module codec_tb;
     return block_of_widths(widths);
   endfunction
 
+  // each channel spread over 2^k values from its minimum, pixel 0 at the top or inside
+  function automatic logic [1023:0] block_of_ranges();
+    logic [1023:0] block;
+    logic [7:0] low;
+    int width;
+    int span;
+    for (int c = 0; c < 4; c++) begin
+      width = random_below(8);
+      span = (1 << width) - 1;
+      low = 8'(random_below(256 - span));
+      for (int j = 0; j < 32; j++) begin
+        block[32*j+8*c +: 8] = low + 8'(random_below(span + 1));
+      end
+      block[32*(1 + random_below(31))+8*c +: 8] = low;
+      block[8*c +: 8] = chance(70) ? low + 8'(span) : low + 8'(random_below(span + 1));
+    end
+    return block;
+  endfunction
+
   function automatic logic [1023:0] random_block();
     logic [1023:0] block;
     for (int k = 0; k < 32; k++) begin
@@ -272,9 +334,10 @@ module codec_tb;
 
   function automatic logic [1023:0] mixed_block();
     int widths [4];
-    case (random_below(4))
+    case (random_below(5))
       0: return random_block();
       1: return block_of_sum(random_below(33));
+      2: return block_of_ranges();
       default: begin
         for (int c = 0; c < 4; c++) begin
           widths[c] = random_below(9);
@@ -300,6 +363,8 @@ module codec_tb;
   bit start_cycle = 1'b0;
   bit round_trip = 1'b1;
 
+  int minimum_base_percent = 50;
+  int minimum_blocks = 0;
   int group_gap_percent = 0;
   int block_gap_percent = 0;
   int beat_ready_percent = 100;
@@ -417,6 +482,7 @@ module codec_tb;
     expect_t item;
     capture_valid = 1'b0;
     capture_first = 1'b0;
+    minimum_base = chance(minimum_base_percent);
     if (capture_busy) begin
       if (!chance(group_gap_percent)) begin
         capture_valid = 1'b1;
@@ -426,7 +492,7 @@ module codec_tb;
       end
     end else if (rst_n && capture_queue.size() > 0 && capture_ready && !chance(block_gap_percent)) begin
       capturing = capture_queue.pop_front();
-      encoded = encode(capturing.block);
+      encoded = encode(capturing.block, minimum_base);
       item.encoded = encoded;
       item.block = capturing.block;
       item.tag = capturing.tag;
@@ -475,6 +541,9 @@ module codec_tb;
     if (beat_tag !== item.tag) begin
       fail("beat tag differs");
     end
+    if (beat_count == 0 && item.encoded.code <= 4'd4 && item.encoded.image[51:48] != 4'd0) begin
+      minimum_blocks++;
+    end
     if (beat_data !== item.encoded.image[256*beat_count +: 256]) begin
       fail($sformatf("sector %0d of a code %0d block differs", beat_count, item.encoded.code));
     end
@@ -757,6 +826,18 @@ module codec_tb;
     full_rate("full rate, 4 sectors", 64, 1);
     full_rate("full rate, 1 sector", 64, 2);
     full_rate("full rate, mixed", 128, 3);
+    minimum_base_percent = 100;
+    full_rate("full rate, minimum base", 128, 3);
+    minimum_base_percent = 0;
+    full_rate("full rate, pixel 0 base", 64, 3);
+    minimum_base_percent = 50;
+
+    // minimum bases
+    set_traffic(10, 10, 80, 80, 10);
+    for (int n = 0; n < 100; n++) begin
+      add_block(block_of_ranges());
+    end
+    drain("ranges");
 
     // backpressure on every side
     set_traffic(30, 30, 40, 40, 40);
@@ -793,8 +874,12 @@ module codec_tb;
     $display("codec_tb: packer latency %0d cycles from the first group to the first beat", latency);
     $display("codec_tb: unpacker latency %0d cycles compressed, %0d raw, from the last sector to the first pair",
              unpack_latency_compressed, unpack_latency_raw);
-    if (latency != GROUPS + 5) begin
-      fail($sformatf("packer latency %0d, expected %0d", latency, GROUPS + 5));
+    $display("codec_tb: %0d blocks packed with a minimum base", minimum_blocks);
+    if (latency != GROUPS + 7) begin
+      fail($sformatf("packer latency %0d, expected %0d", latency, GROUPS + 7));
+    end
+    if (minimum_blocks == 0) begin
+      fail("no block took a minimum base");
     end
     if (code_count[1] == 0 || code_count[2] == 0 || code_count[3] == 0 || code_count[4] == 0 || code_count[8] == 0) begin
       fail("a code was never packed");
