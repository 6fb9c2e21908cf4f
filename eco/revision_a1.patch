diff --git a/rtl/slice/block_packer.sv b/rtl/slice/block_packer.sv
index e30cff1..2012ee4 100644
--- a/rtl/slice/block_packer.sv
+++ b/rtl/slice/block_packer.sv
@@ -435,4 +435,23 @@ module block_packer
   assign beat_code = send_code;
   assign beat_tag = send_tag;
 
+  // protocol checks
+  // The checks are armed once rst_n has been low and then high at a clock edge,
+  // because from a random start the registers hold anything until the reset
+  // reaches them. Synthesis leaves the initial block out.
+  bit checks_armed = 1'b0;
+
+  initial begin
+    @(posedge clk iff !rst_n);
+    @(posedge clk iff rst_n);
+    checks_armed = 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!capture_start || capture_ready);
+      assert (!capture_valid || capture_first || (capture_busy && !capture_full));
+    end
+  end
+
 endmodule
diff --git a/rtl/slice/block_unpacker.sv b/rtl/slice/block_unpacker.sv
index 960dde5..f3bf00b 100644
--- a/rtl/slice/block_unpacker.sv
+++ b/rtl/slice/block_unpacker.sv
@@ -220,4 +220,20 @@ module block_unpacker
   assign pair_valid = offering;
   assign pair_last = pair_index == 2'd3;
 
+  // sectors only arrive while they are expected
+  // armed as in block_packer, once rst_n has been low and then high
+  bit checks_armed = 1'b0;
+
+  initial begin
+    @(posedge clk iff !rst_n);
+    @(posedge clk iff rst_n);
+    checks_armed = 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!sector_valid || sector_take);
+    end
+  end
+
 endmodule
diff --git a/rtl/slice/lsu_slice.sv b/rtl/slice/lsu_slice.sv
index 93fe4a3..fb9d117 100644
--- a/rtl/slice/lsu_slice.sv
+++ b/rtl/slice/lsu_slice.sv
@@ -326,7 +326,7 @@ module lsu_slice
     end
   end
 
-  assign load_arriving = (req_valid && req_op == OP_LOAD) || (!req_ready && spare_load);
+  assign load_arriving = ((req_valid && req_op == OP_LOAD) || (!req_ready && spare_load)) && (!head_valid || head_go);
 
   // store merge and write-back buffer
   logic drain_merging;
diff --git a/rtl/slice/response_queue.sv b/rtl/slice/response_queue.sv
index 705e1f3..fa2c94a 100644
--- a/rtl/slice/response_queue.sv
+++ b/rtl/slice/response_queue.sv
@@ -53,6 +53,17 @@ module response_queue #(
   end
 
   // The writer counts its entries and never offers a fourth, so there is no ready.
+  // The check is armed once rst_n has been low and then high at a clock edge,
+  // because from a random start the counts hold anything until then.
+  bit checks_armed = 1'b0;
+
+  initial begin
+    @(posedge clk iff !rst_n);
+    @(posedge clk iff rst_n);
+    checks_armed = 1'b1;
+  end
+
+  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(in_valid && !head_free && spare_count == 2'd2));
 
   // entry loads
   assign head_load = head_free && (in_valid || spare_count != 2'd0);
