deliberate test bug: DETECTION_STALLS also counts the cycle in which a record is transferred
--- a/rtl/detection_out.sv
+++ b/rtl/detection_out.sv
@@ -77,7 +77,7 @@
       detection_stalled <= 1'b0;
     end else begin
       detection_sent <= transfer;
-      detection_stalled <= det_valid && !det_ready;
+      detection_stalled <= det_valid;
     end
   end
 
