--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -43,6 +43,7 @@
   input  logic         cand_dropped,
   input  logic         cand_refused,
   input  logic         detection_sent,
+  input  logic         detection_stalled,
   input  logic [6:0]   queue_count,
   input  logic         pending_busy,
   input  logic         classifier_busy,
@@ -157,16 +158,16 @@
   assert property (@(posedge clk) disable iff (!rst_n) !(access_start & (pweight_req | cweight_req)));
 
   // COUNTERS
-  // FRAMES_DONE to DETECTIONS, in address order. Each counter is two 16-bit
-  // halves. A flag registered beside the low half says that it is all ones,
-  // so the high half steps in the same cycle as the low half wraps and the
-  // 32-bit value is exact in every cycle.
-  logic [6:0]  count_event;
-  logic [31:0] count [7];
+  // FRAMES_DONE to DETECTION_STALLS, in address order. Each counter is two
+  // 16-bit halves. A flag registered beside the low half says that it is all
+  // ones, so the high half steps in the same cycle as the low half wraps and
+  // the 32-bit value is exact in every cycle.
+  logic [7:0]  count_event;
+  logic [31:0] count [8];
 
-  assign count_event = {detection_sent, cand_refused, cand_dropped, cand_issued, tile_passed, frame_abandoned, frame_done};
+  assign count_event = {detection_stalled, detection_sent, cand_refused, cand_dropped, cand_issued, tile_passed, frame_abandoned, frame_done};
 
-  for (genvar index = 0; index < 7; index++) begin : counter
+  for (genvar index = 0; index < 8; index++) begin : counter
     logic low_full;
     logic high_step;
 
@@ -202,6 +203,7 @@
       12'h015: read_value = count[5];
       12'h016: read_value = count[6];
       12'h017: read_value = {10'd0, write_row, 6'd0, classifier_busy, pending_busy, 1'b0, queue_count};
+      12'h018: read_value = count[7];
       default: read_value = '0;
     endcase
   end
--- a/rtl/detection_out.sv
+++ b/rtl/detection_out.sv
@@ -10,7 +10,8 @@
   output logic        det_valid,
   input  logic        det_ready,
   output logic [63:0] det_data,
-  output logic        detection_sent
+  output logic        detection_sent,
+  output logic        detection_stalled
 );
 
   logic        data_clk;
@@ -69,12 +70,14 @@
     end
   end
 
-  // COUNTER PULSE
+  // COUNTER PULSES
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       detection_sent <= 1'b0;
+      detection_stalled <= 1'b0;
     end else begin
       detection_sent <= transfer;
+      detection_stalled <= det_valid && !det_ready;
     end
   end
 
--- a/rtl/foehn_roi.sv
+++ b/rtl/foehn_roi.sv
@@ -344,6 +344,7 @@
   logic [1:0]        record_count;
   logic              classifier_busy;
   logic              detection_sent;
+  logic              detection_stalled;
 
   patch_fetch u_patch_fetch (
     .clk                     (clk_core),
@@ -394,17 +395,18 @@
 
   // DETECTION PORT
   detection_out u_detection_out (
-    .clk            (clk_core),
-    .rst_n          (core_rst_n),
-    .scan_en        (scan_en),
-    .gate_n         (core_gate_n),
-    .record_valid   (record_valid),
-    .record_data    (record_data),
-    .record_count   (record_count),
-    .det_valid      (det_valid),
-    .det_ready      (det_ready),
-    .det_data       (det_data),
-    .detection_sent (detection_sent)
+    .clk               (clk_core),
+    .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
+    .gate_n            (core_gate_n),
+    .record_valid      (record_valid),
+    .record_data       (record_data),
+    .record_count      (record_count),
+    .det_valid         (det_valid),
+    .det_ready         (det_ready),
+    .det_data          (det_data),
+    .detection_sent    (detection_sent),
+    .detection_stalled (detection_stalled)
   );
 
   // REGISTER PORT
@@ -472,6 +474,7 @@
     .cand_dropped       (cand_dropped),
     .cand_refused       (cand_refused),
     .detection_sent     (detection_sent),
+    .detection_stalled  (detection_stalled),
     .queue_count        (queue_count),
     .pending_busy       (pending_busy),
     .classifier_busy    (classifier_busy),
