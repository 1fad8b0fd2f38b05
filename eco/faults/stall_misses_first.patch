deliberate test bug: DETECTION_STALLS misses the first cycle of each stall
--- a/rtl/detection_out.sv
+++ b/rtl/detection_out.sv
@@ -21,6 +21,7 @@
   logic [39:0] output_data;
   logic [39:0] skid_data;
   logic        transfer;
+  logic        stall_seen;
 
   // PORT
   // The handshake is gated by the asynchronous reset so that no record is
@@ -75,9 +76,11 @@
     if (!rst_n) begin
       detection_sent <= 1'b0;
       detection_stalled <= 1'b0;
+      stall_seen <= 1'b0;
     end else begin
       detection_sent <= transfer;
-      detection_stalled <= det_valid && !det_ready;
+      stall_seen <= det_valid && !det_ready;
+      detection_stalled <= det_valid && !det_ready && stall_seen;
     end
   end
 
