diff --git a/rtl/top/core_ingress.sv b/rtl/top/core_ingress.sv
index ca34281..84d6136 100644
--- a/rtl/top/core_ingress.sv
+++ b/rtl/top/core_ingress.sv
@@ -46,8 +46,10 @@ module core_ingress (
   end
 
   // port register
-  assign buffer_in_valid = port_valid && !held;
-  assign port_ready = buffer_in_ready && !held;
+  // The synchronized reset closes the port in its first cycle, before the
+  // registers behind it are cleared at the next edge.
+  assign buffer_in_valid = port_valid && !held && rst_n;
+  assign port_ready = buffer_in_ready && !held && rst_n;
   assign buffer_in = {slice_select, port_op, port_tag, port_addr[35:9], port_addr[5:0], port_mask, port_data};
 
   skid_buffer #(.WIDTH(WIDTH)) u_buffer (
diff --git a/rtl/top/reg_port.sv b/rtl/top/reg_port.sv
index 61466a0..e9f7228 100644
--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -77,10 +77,13 @@ module reg_port
     end
   end
 
+  // The fields have no reset and are not loaded in reset. The clk side can
+  // still take the request in the cycles after reg_rst_n clears its level,
+  // and then reads the fields that the master raised.
   clock_gate u_request_gate (
     .clk(reg_clk),
     .enable(reg_req && !request_level),
-    .in_reset(!reg_rst_n),
+    .in_reset(1'b0),
     .test_enable(scan_en),
     .gated_clk(request_clk)
   );
