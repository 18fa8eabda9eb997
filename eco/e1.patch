--- a/rtl/tlc_xing_result.sv
+++ b/rtl/tlc_xing_result.sv
@@ -19,6 +19,7 @@
   logic core_toggle_q;
   logic apb_toggle_sync;
   logic apb_seen_q;
+  logic apb_block_q;
 
   // CORE SIDE
   // core_data must hold until the next core_send. A send while blocked is dropped.
@@ -38,13 +39,15 @@
     .q   (apb_toggle_sync)
   );
 
-  // Edges seen while blocked are dropped. The clear after a reset arrives before the block ends,
-  // so it is never taken for a result.
+  // Edges seen while blocked, and in the first cycle after, are dropped. The clear after a core
+  // reset leaves the core one clk cycle before the core's side of the handshake, so both can
+  // reach this side at the same pclk edge, and the clear must not be taken for a result.
   always_ff @(posedge pclk) begin
     apb_seen_q <= apb_toggle_sync;
+    apb_block_q <= apb_block;
   end
 
-  assign apb_valid = !apb_block && (apb_toggle_sync != apb_seen_q);
+  assign apb_valid = !apb_block && !apb_block_q && (apb_toggle_sync != apb_seen_q);
 
   always_ff @(posedge pclk) begin
     if (!apb_rst_n)
