deliberate test bug: rst_core_n does not clear DETECTION_STALLS
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -174,6 +174,15 @@
     assign high_step = count_event[index] & low_full;
 
     always_ff @(posedge clk) begin
+      if (index == 7) begin
+        if (rst_n & count_event[index]) begin
+          count[index][15:0] <= count[index][15:0] + 16'd1;
+          low_full <= count[index][15:0] == 16'hFFFE;
+        end
+        if (rst_n & high_step) begin
+          count[index][31:16] <= count[index][31:16] + 16'd1;
+        end
+      end else begin
       if (!rst_n | count_event[index]) begin
         count[index][15:0] <= rst_n ? count[index][15:0] + 16'd1 : 16'd0;
         low_full <= rst_n & (count[index][15:0] == 16'hFFFE);
@@ -181,6 +190,7 @@
       if (!rst_n | high_step) begin
         count[index][31:16] <= rst_n ? count[index][31:16] + 16'd1 : 16'd0;
       end
+      end
     end
   end
 
