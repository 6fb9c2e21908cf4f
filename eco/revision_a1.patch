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
