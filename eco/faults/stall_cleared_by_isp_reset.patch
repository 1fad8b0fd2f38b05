deliberate test bug: DETECTION_STALLS is also cleared by the core domain's copy of rst_isp_n
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -44,6 +44,7 @@
   input  logic         cand_refused,
   input  logic         detection_sent,
   input  logic         detection_stalled,
+  input  logic         stall_clear_n,
   input  logic [6:0]   queue_count,
   input  logic         pending_busy,
   input  logic         classifier_busy,
@@ -174,12 +175,12 @@
     assign high_step = count_event[index] & low_full;
 
     always_ff @(posedge clk) begin
-      if (!rst_n | count_event[index]) begin
-        count[index][15:0] <= rst_n ? count[index][15:0] + 16'd1 : 16'd0;
+      if (!rst_n | count_event[index] | (index == 7 & !stall_clear_n)) begin
+        count[index][15:0] <= rst_n & (index != 7 | stall_clear_n) ? count[index][15:0] + 16'd1 : 16'd0;
         low_full <= rst_n & (count[index][15:0] == 16'hFFFE);
       end
-      if (!rst_n | high_step) begin
-        count[index][31:16] <= rst_n ? count[index][31:16] + 16'd1 : 16'd0;
+      if (!rst_n | high_step | (index == 7 & !stall_clear_n)) begin
+        count[index][31:16] <= rst_n & (index != 7 | stall_clear_n) ? count[index][31:16] + 16'd1 : 16'd0;
       end
     end
   end
--- a/rtl/foehn_roi.sv
+++ b/rtl/foehn_roi.sv
@@ -475,6 +475,7 @@
     .cand_refused       (cand_refused),
     .detection_sent     (detection_sent),
     .detection_stalled  (detection_stalled),
+    .stall_clear_n      (isp_link_rst_n),
     .queue_count        (queue_count),
     .pending_busy       (pending_busy),
     .classifier_busy    (classifier_busy),
