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
--- a/tb/foehn_model.sv
+++ b/tb/foehn_model.sv
@@ -342,6 +342,7 @@
     longint frames_done;
     longint frames_abandoned;
     longint tiles_passed;
+    longint detection_stalls;    // counted by the testbench at the detection port
 
     // image of the frame in progress
     byte unsigned even_u [];
@@ -444,6 +445,7 @@
       frames_done = 0;
       frames_abandoned = 0;
       tiles_passed = 0;
+      detection_stalls = 0;
       records = 0;
       foreach (candidates[k]) if (candidates[k].state == 0) candidates[k].dead = 1;
       next_open = candidates.size();
--- a/tb/foehn_roi_tb.sv
+++ b/tb/foehn_roi_tb.sv
@@ -29,6 +29,7 @@
   localparam int ADDR_REFUSED = 12'h015;
   localparam int ADDR_DETECTIONS = 12'h016;
   localparam int ADDR_STATUS = 12'h017;
+  localparam int ADDR_DETECTION_STALLS = 12'h018;
   localparam bit [31:0] ID_VALUE = 32'h464F_4531;
 
   // PORTS
@@ -119,6 +120,7 @@
   int          seed;
   foehn_random rng;
   foehn_random ready_rng;
+  foehn_random stall_rng;
   foehn_model  model;
   foehn_weights weights;
   int          errors = 0;
@@ -252,15 +254,44 @@
   // REGISTER PORT MONITOR
   bit access_open = 0;
   bit request_must_drop = 0;
+  bit access_write;
+  int access_address;
+
+  // A read of DETECTION_STALLS must lie between the stall cycles counted
+  // before the edge that takes reg_req and those counted through the edge
+  // that drives reg_ack. A clk_core edge at the same instant as a clk_reg
+  // edge completes the count through it, whichever process runs first.
+  real    reg_edge_time = -1;
+  real    stall_time = -1;             // last clk_core edge that counted a stall
+  longint stalls_before_edge = 0;
+  longint stalls_through_edge = 0;
+  longint stalls_low = 0;
+  int     stall_reads = 0;
+  int     stall_reads_counting = 0;    // reads that returned more than 0
+
+  function void check_stall_read(bit [31:0] data, longint low, longint high);
+    stall_reads++;
+    if (data != 0) stall_reads_counting++;
+    if (longint'(data) < low || longint'(data) > high)
+      fail($sformatf("DETECTION_STALLS reads %0d, stall cycles at the ports %0d at the request and %0d at the acknowledge",
+                     data, low, high));
+  endfunction
 
   always @(posedge clk_reg) begin
     if (monitor_on) begin
+      longint stalls_driving;
+      stalls_driving = stalls_through_edge;
+      reg_edge_time = $realtime;
+      stalls_before_edge = stall_time == $realtime ? model.detection_stalls - 1 : model.detection_stalls;
+      stalls_through_edge = model.detection_stalls;
       if (reg_ack === 1'b1 && (gated(dut_rst_reg_n, reg_fall) || gated(dut_rst_core_n, core_fall)))
         fail("reg_ack high after a reset input fell");
       if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
         fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
       if (reg_ack === 1'b1) begin
         if (!access_open) fail("reg_ack without an open access");
+        else if (!access_write && access_address == ADDR_DETECTION_STALLS)
+          check_stall_read(reg_rdata, stalls_low, stalls_driving);
         access_open = 0;
         request_must_drop = 1;
       end
@@ -269,6 +300,9 @@
         request_must_drop = 0;
       end else if (dut_reg_req === 1'b1 && !access_open && !request_must_drop) begin
         access_open = 1;
+        access_write = dut_reg_write;
+        access_address = dut_reg_addr;
+        stalls_low = stalls_before_edge;
       end
       if (dut_reg_req !== 1'b1) request_must_drop = 0;
     end
@@ -286,6 +320,14 @@
     if (monitor_on) begin
       if (det_valid === 1'b1 && gated(dut_rst_core_n, core_fall))
         fail("det_valid high after rst_core_n fell");
+
+      // stall cycles, from the release of rst_core_n
+      if (det_valid === 1'b1 && dut_det_ready !== 1'b1 && dut_rst_core_n === 1'b1) begin
+        model.detection_stalls++;
+        stall_time = $realtime;
+        if (stall_time == reg_edge_time) stalls_through_edge = model.detection_stalls;
+      end
+
       if (held_valid && dut_rst_core_n === 1'b1 && core_fall < held_time) begin
         if (det_valid !== 1'b1) fail("det_valid fell before its record was taken");
         else if (det_data !== held_data) fail($sformatf("det_data changed from %h to %h while stalled", held_data, det_data));
@@ -900,6 +942,8 @@
     staged_valid = 0;
     access_open = 0;
     request_must_drop = 0;
+    stall_reads = 0;
+    stall_reads_counting = 0;
     held_valid = 0;
     records_since_reset = 0;
     beats_accepted = 0;
@@ -917,6 +961,7 @@
     if (!$value$plusargs("record_latency=%d", record_latency)) record_latency = RECORD_LATENCY;
     model = new();
     ready_rng = new(seed * 7 + 3);
+    stall_rng = new(seed * 11 + 5);
     rng = new(seed);
     fork
       begin
@@ -937,6 +982,8 @@
     drain_model_messages();
     info($sformatf("longest access %0d clk_reg cycles, longest weight commit %0d, %0d beats, %0d records",
                    longest_access, longest_commit, beats_accepted, record_cycle.size()));
+    info($sformatf("%0d stall cycles since the last rst_core_n, %0d DETECTION_STALLS reads, %0d of them above 0",
+                   model.detection_stalls, stall_reads, stall_reads_counting));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
--- a/tb/foehn_roi_tb_runs.svh
+++ b/tb/foehn_roi_tb_runs.svh
@@ -74,6 +74,22 @@
     while (host_busy) @(posedge clk_reg);
   endtask
 
+  // Reads of DETECTION_STALLS at random gaps, each checked by the register
+  // port monitor. They take their gaps from a generator of their own, so
+  // that the stimulus of the run is drawn as before.
+  bit stall_reads_on = 0;
+
+  task automatic background_stall_reads();
+    bit [31:0] data;
+    stall_reads_on = 1;
+    fork
+      while (stall_reads_on) begin
+        reg_read_word(ADDR_DETECTION_STALLS, data);
+        repeat (stall_rng.range(1, 24)) @(posedge clk_reg);
+      end
+    join_none
+  endtask
+
   task automatic expect_configuration(string where, int beats, int lines, int threshold, bit [1:0] control);
     expect_register(ADDR_CONTROL, 32'h3, control, {where, " CONTROL"});
     expect_register(ADDR_FRAME_BEATS, 32'h1FF, beats, {where, " FRAME_BEATS"});
@@ -92,6 +108,7 @@
     for (int address = ADDR_FRAMES_DONE; address <= ADDR_DETECTIONS; address++)
       expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("%s counter %h", where, address));
     expect_register(ADDR_STATUS, 32'h003F_037F, 0, {where, " STATUS"});
+    expect_register(ADDR_DETECTION_STALLS, 32'hFFFF_FFFF, 0, {where, " DETECTION_STALLS"});
   endtask
 
   // A request raised as the reset input rises, which the port must take once
@@ -99,7 +116,9 @@
   task automatic access_across_release(int which, bit write, int address, bit [31:0] data, bit held,
                                        output bit [31:0] read_data);
     int cycles;
-    while (host_busy) @(posedge clk_reg);
+    // A request raised at the edge that ends the previous access would never
+    // be seen low, so it waits until the port has seen reg_req drop.
+    while (host_busy || (!held && request_must_drop)) @(posedge clk_reg);
     host_busy = 1;
     if (!held) begin
       reg_req = 1'b1;
@@ -108,6 +127,7 @@
       reg_wdata = data;
     end
     case (which)
+      0: rst_isp_n = 1'b1;
       1: rst_reg_n = 1'b1;
       2: rst_core_n = 1'b1;
       default: begin
@@ -154,6 +174,49 @@
     #(fall + length - $realtime);
   endtask
 
+  // DETECTION_STALLS ACROSS A RESET
+  // One reset alone (0 rst_isp_n, 1 rst_reg_n, 2 rst_core_n) while records
+  // leave. det_ready is held low from before the next record until 16 core
+  // cycles into the reset and is random after that, so stall cycles are
+  // counted before the fall and while the reset acts. A read is cut by the
+  // reset and another is raised as it rises, and the register port monitor
+  // bounds both.
+  // ready_mode 2 reaches the DUT one edge late, so the wait for a record
+  // starts at the second edge, where no record can be taken.
+  task automatic stalls_across_reset(int which, real length, int percent);
+    string name;
+    longint at_fall;
+    longint at_rise;
+    bit [31:0] data;
+    name = which == 0 ? "rst_isp_n" : which == 1 ? "rst_reg_n" : "rst_core_n";
+    ready_mode = 2;
+    ready_percent = percent;
+    repeat (2) @(posedge clk_core);
+    wait_det_valid(100000);
+    repeat (rng.range(1, 12)) @(posedge clk_core);
+    fork
+      if (which == 0) begin
+        #(rng.range(0, 9000) / 1000.0);
+        rst_isp_n = 1'b0;
+        #(length);
+      end else begin
+        cut_access(which, 0, ADDR_DETECTION_STALLS, 0, rng.range(0, 4), rng.range(0, 9000) / 1000.0, length);
+      end
+      begin
+        wait (which == 0 ? rst_isp_n === 1'b0 : which == 1 ? rst_reg_n === 1'b0 : rst_core_n === 1'b0);
+        at_fall = model.detection_stalls;
+        repeat (16) @(posedge clk_core);
+        ready_mode = 1;
+      end
+    join
+    at_rise = model.detection_stalls;
+    access_across_release(which, 0, ADDR_DETECTION_STALLS, 0, 0, data);
+    info($sformatf("%s: %0d stall cycles before the fall, %0d at the release, DETECTION_STALLS %0d after it",
+                   name, at_fall, at_rise, data));
+    if (at_fall == 0) fail($sformatf("stimulus: no stall cycle before %s fell", name));
+    if (which != 2 && at_rise == at_fall) fail($sformatf("stimulus: no stall cycle while %s was low", name));
+  endtask
+
   // RECORD LATENCY
   // Records first to last - 1 of frames W beats wide, checked where the
   // interface fixes their latency: the only passing tile of its tile row, tx
@@ -252,6 +315,7 @@
         if (background_on) check_counters_running("workload");
       end
     join_none
+    background_stall_reads();
     send_lines(first, 0, 31, 0, 0);
     steady_from = $realtime;
     send_lines(second, 0, 3, LINE_1080P60 * core_period, 0);
@@ -259,7 +323,9 @@
     send_lines(second, 4, 13, 0, 0);
     background_on = 0;
     finish_checks();
+    stall_reads_on = 0;
     check_counters("workload");
+    if (stall_reads < 300) fail($sformatf("stimulus: %0d reads of DETECTION_STALLS, at least 300 expected", stall_reads));
     candidate_intervals(longest, mean, count);
     if (count < 10) fail($sformatf("only %0d record intervals in steady state", count));
     else begin
@@ -367,6 +433,7 @@
     level = tiles_lit(64, 32, '{0, 1, 2, 9, 10, 11});
     prepare(64, 32, level, frame, threshold, 6);
     setup(64, 32, threshold);
+    background_stall_reads();
 
     // random back-pressure
     ready_mode = 1;
@@ -442,6 +509,9 @@
     send_frame(frame);
     finish_checks();
     check_counters("backpressure");
+    stall_reads_on = 0;
+    if (stall_reads_counting < 300)
+      fail($sformatf("stimulus: %0d reads of DETECTION_STALLS above 0, at least 300 expected", stall_reads_counting));
   endtask
 
   // REGISTERS
@@ -475,7 +545,7 @@
     end
 
     // read-only, unmapped and weight addresses
-    for (int address = ADDR_ID; address <= ADDR_STATUS; address++) begin
+    for (int address = ADDR_ID; address <= ADDR_DETECTION_STALLS; address++) begin
       if (address >= ADDR_CONTROL && address <= ADDR_CLASSIFIER_CONFIG) continue;
       if (address > ADDR_CLASSIFIER_CONFIG && address < ADDR_FRAMES_DONE) continue;
       reg_write_word(address, rng.next());
@@ -483,8 +553,9 @@
     expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     for (int address = ADDR_FRAMES_DONE; address <= ADDR_DETECTIONS; address++)
       expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("counter %h after a write", address));
-    unmapped = '{12'h006, 12'h007, 12'h00F, 12'h018, 12'h01F, 12'h020, 12'h0FF, 12'h100, 12'h3FF};
-    for (int k = 0; k < 6; k++) unmapped.push_back(rng.range(12'h018, 12'h3FF));
+    expect_register(ADDR_DETECTION_STALLS, 32'hFFFF_FFFF, 0, "DETECTION_STALLS after a write");
+    unmapped = '{12'h006, 12'h007, 12'h00F, 12'h019, 12'h01F, 12'h020, 12'h0FF, 12'h100, 12'h3FF};
+    for (int k = 0; k < 6; k++) unmapped.push_back(rng.range(12'h019, 12'h3FF));
     foreach (unmapped[k]) begin
       reg_write_word(unmapped[k], rng.next());
       expect_register(unmapped[k], 32'hFFFF_FFFF, 0, $sformatf("unmapped address %h", unmapped[k]));
@@ -536,6 +607,16 @@
     end
     info($sformatf("full weight load done, longest access %0d, longest commit %0d clk_reg cycles",
                    longest_access, longest_commit));
+    reg_read_word(ADDR_DETECTION_STALLS, data);
+    if (data == 0) fail("stimulus: DETECTION_STALLS reads 0 after a weight load with det_ready low");
+
+    // addresses one bit away from DETECTION_STALLS, read while it counts
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      int address;
+      address = ADDR_DETECTION_STALLS ^ (1 << bit_index);
+      if (address != ADDR_FRAMES_DONE)
+        expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("address %h beside DETECTION_STALLS", address));
+    end
     wait_quiet(200000);
     model.weights_changing = 0;
     weights = second;
@@ -1071,6 +1152,10 @@
     frame = make_frame(64, 32, level);
     send_frame(frame, line_time, 0);
 
+    // stall count kept through rst_isp_n, with records leaving after the frame
+    stalls_across_reset(0, rng.range(80000, 150000) / 1000.0, 30);
+    ready_percent = 70;
+
     // Reset just behind the beat that completes tile row 0 of a 48-line
     // frame, two and a half and three and a half core cycles after the
     // first core edge that follows its transfer. The beat has then crossed,
@@ -1168,6 +1253,10 @@
     access_across_release(1, 0, ADDR_ID, 0, 1, data);
     if (data !== ID_VALUE) fail($sformatf("ID reads %h for a request held through rst_reg_n", data));
 
+    // stall count kept through rst_reg_n
+    stalls_across_reset(1, rng.range(80000, 150000) / 1000.0, 30);
+    ready_percent = 60;
+
     while (traffic_on) wait_core(1000);
     finish_checks();
     check_counters("reset_reg");
@@ -1243,6 +1332,13 @@
     staged_valid = 0;
     load_word(0, 3, weights.proposal_word[3], 1);
     setup(64, 32, threshold);
+
+    // stall count cleared by rst_core_n while records leave
+    frame = make_frame(64, 32, level);
+    send_frame(frame, 0, 0);
+    stalls_across_reset(2, rng.range(80000, 150000) / 1000.0, 30);
+    ready_mode = 0;
+    setup(64, 32, threshold);
     frame = make_frame(64, 32, level);
     send_frame(frame);
     finish_checks();
@@ -1409,6 +1505,15 @@
     #(ISP_RESUME + 10.0);
     expect_core_reset_state("after all resets");
     setup(64, 32, threshold);
+
+    // stall count across each reset alone at the minimum length
+    info("stall counter across resets");
+    for (int which = 0; which < 3; which++) begin
+      frame = make_frame(64, 32, level);
+      send_frame(frame, 0, 0);
+      stalls_across_reset(which, RESET_MINIMUM, rng.range(20, 60));
+    end
+    setup(64, 32, threshold);
     ready_mode = 0;
     frame = make_frame(64, 32, level);
     send_frame(frame);
