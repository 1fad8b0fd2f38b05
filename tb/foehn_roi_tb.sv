`timescale 1ns/1ps

module foehn_roi_tb;
  import foehn_model_pkg::*;

  localparam real ISP_PERIOD = 5.0;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_MINIMUM = 80.0;          // 8 cycles of clk_reg
  localparam real ISP_RESUME = 8 * ISP_PERIOD;   // 8 cycles of the ISP port's slowest clock
  localparam int REG_RESUME = 8;
  localparam int ACCESS_BOUND = 16;
  localparam int COMMIT_BOUND = 24;
  localparam int LINE_1080P60 = 15704;           // core cycles
  localparam int RECORD_LATENCY = 1741;          // core cycles, plus the tile column
  localparam int BRIGHT = 180;
  localparam int DARK = 40;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CONTROL = 12'h001;
  localparam int ADDR_FRAME_BEATS = 12'h002;
  localparam int ADDR_FRAME_LINES = 12'h003;
  localparam int ADDR_PROPOSAL_CONFIG = 12'h004;
  localparam int ADDR_CLASSIFIER_CONFIG = 12'h005;
  localparam int ADDR_FRAMES_DONE = 12'h010;
  localparam int ADDR_FRAMES_ABANDONED = 12'h011;
  localparam int ADDR_TILES_PASSED = 12'h012;
  localparam int ADDR_ISSUED = 12'h013;
  localparam int ADDR_DROPPED = 12'h014;
  localparam int ADDR_REFUSED = 12'h015;
  localparam int ADDR_DETECTIONS = 12'h016;
  localparam int ADDR_STATUS = 12'h017;
  localparam bit [31:0] ID_VALUE = 32'h464F_4531;

  // PORTS
  logic        clk_core;
  logic        rst_core_n = 1'b0;
  logic        clk_isp;
  logic        rst_isp_n = 1'b0;
  logic        isp_valid = 1'b0;
  wire         isp_ready;
  logic [31:0] isp_data = '0;
  logic        isp_sof = 1'b0;
  logic        isp_eol = 1'b0;
  logic        clk_reg;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         det_valid;
  logic        det_ready = 1'b1;
  wire  [63:0] det_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Every input reaches the design 100 ps after the testbench drives it, so
  // that a value driven at a clock edge is never sampled at that edge.
  localparam real INPUT_DELAY = 0.1;

  wire        dut_rst_core_n;
  wire        dut_rst_isp_n;
  wire        dut_isp_valid;
  wire [31:0] dut_isp_data;
  wire        dut_isp_sof;
  wire        dut_isp_eol;
  wire        dut_rst_reg_n;
  wire        dut_reg_req;
  wire        dut_reg_write;
  wire [11:0] dut_reg_addr;
  wire [31:0] dut_reg_wdata;
  wire        dut_det_ready;

  assign #(INPUT_DELAY) dut_rst_core_n = rst_core_n;
  assign #(INPUT_DELAY) dut_rst_isp_n = rst_isp_n;
  assign #(INPUT_DELAY) dut_isp_valid = isp_valid;
  assign #(INPUT_DELAY) dut_isp_data = isp_data;
  assign #(INPUT_DELAY) dut_isp_sof = isp_sof;
  assign #(INPUT_DELAY) dut_isp_eol = isp_eol;
  assign #(INPUT_DELAY) dut_rst_reg_n = rst_reg_n;
  assign #(INPUT_DELAY) dut_reg_req = reg_req;
  assign #(INPUT_DELAY) dut_reg_write = reg_write;
  assign #(INPUT_DELAY) dut_reg_addr = reg_addr;
  assign #(INPUT_DELAY) dut_reg_wdata = reg_wdata;
  assign #(INPUT_DELAY) dut_det_ready = det_ready;

  foehn_roi dut (
    .clk_core   (clk_core),
    .rst_core_n (dut_rst_core_n),
    .clk_isp    (clk_isp),
    .rst_isp_n  (dut_rst_isp_n),
    .isp_valid  (dut_isp_valid),
    .isp_ready  (isp_ready),
    .isp_data   (dut_isp_data),
    .isp_sof    (dut_isp_sof),
    .isp_eol    (dut_isp_eol),
    .clk_reg    (clk_reg),
    .rst_reg_n  (dut_rst_reg_n),
    .reg_req    (dut_reg_req),
    .reg_write  (dut_reg_write),
    .reg_addr   (dut_reg_addr),
    .reg_wdata  (dut_reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .det_valid  (det_valid),
    .det_ready  (dut_det_ready),
    .det_data   (det_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test;
  int          seed;
  foehn_random rng;
  foehn_random ready_rng;
  foehn_model  model;
  foehn_weights weights;
  int          errors = 0;
  longint      core_cycle = 0;
  real         core_period = 0.943;
  real         core_start = 0;       // first rising edge of clk_core
  int          record_latency = RECORD_LATENCY;
  bit          monitor_on = 0;
  bit          model_loose = 0;      // the model has lost the write row and frame counts until rst_core_n

  // REPORTING
  function void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %s at %0.3f ns (%s)", text, $realtime, test);
  endfunction

  function void info(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function void drain_model_messages();
    while (model.messages.size() > 0) fail(model.messages.pop_front());
  endfunction

  always @(posedge clk_core) if (model != null && model.messages.size() > 0) drain_model_messages();

  // CLOCKS
  // Each clock starts at its own random phase.
  initial begin
    real high;
    real low;
    clk_core = 0;
    wait (rng != null);
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    #(rng.range(0, 999) * core_period / 1000.0);
    core_start = $realtime;
    forever begin
      clk_core = 1;
      #(high);
      clk_core = 0;
      #(low);
    end
  end

  initial begin
    clk_isp = 0;
    wait (rng != null);
    #(rng.range(0, 4999) / 1000.0);
    forever begin
      clk_isp = 1;
      #(ISP_PERIOD / 2);
      clk_isp = 0;
      #(ISP_PERIOD / 2);
    end
  end

  initial begin
    clk_reg = 0;
    wait (rng != null);
    #(rng.range(0, 9999) / 1000.0);
    forever begin
      clk_reg = 1;
      #(REG_PERIOD / 2);
      clk_reg = 0;
      #(REG_PERIOD / 2);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // RESETS
  real isp_fall = 0;
  real reg_fall = 0;
  real core_fall = 0;
  real isp_rise = 0;
  real reg_rise = 0;
  real core_rise = 0;

  always @(negedge dut_rst_isp_n) begin
    isp_fall = $realtime;
    if (dut_rst_core_n === 1'b1) model.reset_isp(core_cycle);
  end

  always @(negedge dut_rst_reg_n) reg_fall = $realtime;

  // The model drops its state after the 1 ns window in which a record may
  // still be taken.
  always @(negedge dut_rst_core_n) begin
    core_fall = $realtime;
    #1.1;
    model.reset_core();
    staged_valid = 0;
    model_loose = 0;
    records_since_reset = 0;
  end

  always @(negedge dut_rst_reg_n) staged_valid = 0;
  always @(posedge dut_rst_isp_n) isp_rise = $realtime;
  always @(posedge dut_rst_reg_n) reg_rise = $realtime;
  always @(posedge dut_rst_core_n) core_rise = $realtime;

  function bit gated(logic reset_n, real fall);
    return reset_n === 1'b0 && $realtime - fall > 1.0;
  endfunction

  // ISP PORT MONITOR
  longint beats_accepted = 0;
  bit     isp_ready_fell = 0;
  real    line_end_time [longint];   // last beats of lines, by core_cycle

  always @(posedge clk_isp) begin
    if (monitor_on) begin
      if (isp_ready === 1'b1 && (gated(dut_rst_isp_n, isp_fall) || gated(dut_rst_core_n, core_fall)))
        fail("isp_ready high after a reset input fell");
      if (isp_ready !== 1'b1 && dut_rst_isp_n === 1'b1 && dut_rst_core_n === 1'b1 &&
          $realtime - isp_rise > ISP_RESUME && $realtime - core_rise > ISP_RESUME) begin
        if (!isp_ready_fell) fail("isp_ready low while its resets are released");
        isp_ready_fell = 1;
      end
      if (dut_isp_valid === 1'b1 && isp_ready === 1'b1) begin
        beats_accepted++;
        if (dut_isp_eol === 1'b1) line_end_time[core_cycle] = $realtime;
        if (dut_rst_isp_n === 1'b1 && dut_rst_core_n === 1'b1)
          model.accept_beat(dut_isp_data, dut_isp_sof, dut_isp_eol, core_cycle);
      end
    end
    if (scan_mode === 1'b0 && scan_out !== 8'h00) fail($sformatf("scan_out %h while scan_mode is 0", scan_out));
  end

  // REGISTER PORT MONITOR
  bit access_open = 0;
  bit request_must_drop = 0;

  always @(posedge clk_reg) begin
    if (monitor_on) begin
      if (reg_ack === 1'b1 && (gated(dut_rst_reg_n, reg_fall) || gated(dut_rst_core_n, core_fall)))
        fail("reg_ack high after a reset input fell");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (reg_ack === 1'b1) begin
        if (!access_open) fail("reg_ack without an open access");
        access_open = 0;
        request_must_drop = 1;
      end
      if (dut_rst_reg_n !== 1'b1 || dut_rst_core_n !== 1'b1) begin
        access_open = 0;
        request_must_drop = 0;
      end else if (dut_reg_req === 1'b1 && !access_open && !request_must_drop) begin
        access_open = 1;
      end
      if (dut_reg_req !== 1'b1) request_must_drop = 0;
    end
  end

  // DETECTION PORT MONITOR
  bit        held_valid = 0;
  bit [63:0] held_data = '0;
  real       held_time = 0;
  longint    record_cycle [$];
  int        record_index [$];
  longint    records_since_reset = 0;

  always @(posedge clk_core) begin
    if (monitor_on) begin
      if (det_valid === 1'b1 && gated(dut_rst_core_n, core_fall))
        fail("det_valid high after rst_core_n fell");
      if (held_valid && dut_rst_core_n === 1'b1 && core_fall < held_time) begin
        if (det_valid !== 1'b1) fail("det_valid fell before its record was taken");
        else if (det_data !== held_data) fail($sformatf("det_data changed from %h to %h while stalled", held_data, det_data));
      end
      held_valid = det_valid === 1'b1 && dut_det_ready !== 1'b1;
      held_data = det_data;
      held_time = $realtime;
      if (det_valid === 1'b1 && dut_det_ready === 1'b1) begin
        records_since_reset++;
        model.record(det_data, core_cycle);
        record_cycle.push_back(core_cycle);
        record_index.push_back(model.last_index);
      end
    end
  end

  // DETECTION PORT DRIVER
  int ready_mode = 0;       // 0 high, 1 random, 2 low
  int ready_percent = 100;

  always @(posedge clk_core) begin
    case (ready_mode)
      0: det_ready <= 1'b1;
      1: det_ready <= ready_rng.range(0, 99) < ready_percent;
      default: det_ready <= 1'b0;
    endcase
    // cycles in which the port or CONTROL may hold the classifier up
    if (monitor_on && (dut_det_ready !== 1'b1 || !model.classifier_enable)) model.block(core_cycle, core_cycle + 1);
  end

  // ISP DRIVER
  // The driver and the register host are processes that take commands, so
  // that their code is not copied into every caller.
  localparam int ISP_LINES = 0;
  localparam int ISP_LINE = 1;
  localparam int ISP_JUNK = 2;
  localparam int ISP_IDLE = 3;
  localparam int ISP_BEAT = 4;

  bit         isp_abort = 0;
  bit         isp_pending = 0;
  int         isp_kind;
  foehn_frame isp_frame;
  int         isp_first;
  int         isp_last;
  int         isp_count;
  int         isp_eol_index;
  bit         isp_sof_flag;
  bit         isp_drain;
  real        isp_line_period;
  bit [31:0]  isp_word;

  task automatic isp_beat_now(bit [31:0] data, bit sof, bit eol);
    isp_valid = 1'b1;
    isp_data = data;
    isp_sof = sof;
    isp_eol = eol;
    forever begin
      @(posedge clk_isp);
      if ((isp_ready === 1'b1 && dut_isp_valid === 1'b1) || isp_abort) break;
    end
  endtask

  initial forever begin
    wait (isp_pending);
    case (isp_kind)
      ISP_LINES:
        for (int line = isp_first; line <= isp_last && !isp_abort; line++) begin
          real start;
          start = $realtime;
          for (int index = 0; index < isp_frame.beats && !isp_abort; index++)
            isp_beat_now(isp_frame.beat(line, index), line == 0 && index == 0, index == isp_frame.beats - 1);
          isp_valid = 1'b0;
          if (isp_drain && line >= 31 && line % 16 == 15 && (line - 31) / 16 <= isp_frame.lines / 16 - 2) drain_tiles();
          if (isp_line_period > 0) while ($realtime < start + isp_line_period && !isp_abort) @(posedge clk_isp);
        end
      ISP_LINE:
        for (int index = 0; index < isp_count && !isp_abort; index++)
          isp_beat_now(isp_frame.beat(isp_first, index % isp_frame.beats), isp_sof_flag && index == 0,
                       index == isp_eol_index);
      ISP_JUNK:
        for (int index = 0; index < isp_count && !isp_abort; index++)
          isp_beat_now(rng.next(), 1'b0, isp_sof_flag && rng.chance(20));
      ISP_BEAT:
        isp_beat_now(isp_word, isp_sof_flag, 1'b0);
      default: ;
    endcase
    if (isp_kind != ISP_BEAT || !isp_abort) isp_valid = 1'b0;
    isp_sof = 1'b0;
    isp_eol = 1'b0;
    repeat (isp_kind == ISP_IDLE ? isp_count : 0) @(posedge clk_isp);
    isp_pending = 0;
  end

  task automatic isp_command(int kind, foehn_frame frame, int first, int last, int count, int eol_index, bit sof,
                             bit drain, real line_period);
    isp_kind = kind;
    isp_frame = frame;
    isp_first = first;
    isp_last = last;
    isp_count = count;
    isp_eol_index = eol_index;
    isp_sof_flag = sof;
    isp_drain = drain;
    isp_line_period = line_period;
    isp_pending = 1;
    wait (!isp_pending);
  endtask

  // count beats of a line, eol on beat eol_index (-1 for none)
  task automatic send_line(foehn_frame frame, int line, int count, int eol_index, bit sof);
    isp_command(ISP_LINE, frame, line, line, count, eol_index, sof, 0, 0);
  endtask

  task automatic send_lines(foehn_frame frame, int first, int last, real line_period, bit drain);
    isp_command(ISP_LINES, frame, first, last, 0, -1, 0, drain, line_period);
  endtask

  task automatic send_frame(foehn_frame frame, real line_period = 0, bit drain = 1);
    isp_command(ISP_LINES, frame, 0, frame.lines - 1, 0, -1, 0, drain, line_period);
  endtask

  task automatic send_junk(int count, bit with_eol);
    isp_command(ISP_JUNK, null, 0, 0, count, -1, with_eol, 0, 0);
  endtask

  task automatic isp_idle(int cycles);
    isp_command(ISP_IDLE, null, 0, 0, cycles, -1, 0, 0, 0);
  endtask

  // one beat, left valid when an abort cuts it
  task automatic isp_beat(bit [31:0] data, bit sof, bit eol);
    isp_word = data;
    isp_command(ISP_BEAT, null, 0, 0, 1, -1, sof, 0, 0);
  endtask

  // REGISTER HOST
  bit        host_busy = 0;
  bit        host_abort = 0;
  bit        host_hold = 0;
  int        host_cycles;
  int        longest_access = 0;
  int        longest_commit = 0;
  bit        host_pending = 0;
  bit        host_write;
  int        host_address;
  bit [31:0] host_data;
  int        host_bound;
  bit [31:0] host_read_data;
  bit        host_acked;

  initial forever begin
    int cycles;
    wait (host_pending);
    @(posedge clk_reg);
    reg_req = 1'b1;
    reg_write = host_write;
    reg_addr = host_address[11:0];
    reg_wdata = host_data;
    cycles = 0;
    host_acked = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1) begin
        host_acked = 1;
        break;
      end
      if (host_abort) break;
      if (cycles > 400) begin
        fail($sformatf("no reg_ack for %s of %h in 400 cycles", host_write ? "write" : "read", host_address));
        break;
      end
    end
    host_read_data = reg_rdata;
    if (!host_hold) reg_req = 1'b0;
    host_cycles = cycles;
    if (host_acked) begin
      if (cycles > host_bound)
        fail($sformatf("%s of %h acknowledged after %0d clk_reg cycles, bound %0d",
                       host_write ? "write" : "read", host_address, cycles, host_bound));
      if (host_write && host_address >= 12'h400 && host_address % 8 == 7) begin
        if (cycles > longest_commit) longest_commit = cycles;
      end else if (cycles > longest_access) begin
        longest_access = cycles;
      end
      if (!host_write && host_address >= 12'h400 && host_read_data != 0)
        fail($sformatf("weight address %h reads %h", host_address, host_read_data));
    end
    host_pending = 0;
  end

  task automatic reg_access(input bit write, input int address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked, input int bound);
    while (host_busy) @(posedge clk_reg);
    host_busy = 1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_bound = bound;
    host_pending = 1;
    wait (!host_pending);
    read_data = host_read_data;
    acked = host_acked;
    host_busy = 0;
  endtask

  task automatic reg_write_word(int address, bit [31:0] data);
    bit [31:0] unused;
    bit acked;
    int bound;
    bound = (address >= 12'h400 && address % 8 == 7) ? COMMIT_BOUND : ACCESS_BOUND;
    reg_access(1, address, data, unused, acked, bound);
    if (acked) model.write_register(address, data);
  endtask

  task automatic reg_read_word(int address, output bit [31:0] data);
    bit acked;
    reg_access(0, address, 0, data, acked, ACCESS_BOUND);
  endtask

  task automatic expect_register(int address, bit [31:0] mask, bit [31:0] value, string name);
    bit [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  // WEIGHT LOADING
  bit [255:0] staged [2];
  bit         staged_valid = 0;

  // Parts equal to the staged ones are skipped unless every part is asked
  // for, since a commit writes the whole staging register.
  task automatic load_word(int network, int word, bit [255:0] value, bit every_part);
    int base;
    base = network == 0 ? 12'h400 : 12'h800;
    if (!staged_valid) begin
      staged[0] = '1;
      staged[1] = '1;
    end
    for (int part = 0; part < 8; part++) begin
      if (every_part || !staged_valid || part == 7 || staged[network][32*part +: 32] != value[32*part +: 32]) begin
        reg_write_word(base + 8 * word + part, value[32*part +: 32]);
        staged[network][32*part +: 32] = value[32*part +: 32];
      end
    end
    staged_valid = 1;
  endtask

  task automatic load_weights(foehn_weights source, bit every_word, bit every_part);
    int last_p;
    int last_c;
    staged_valid = 0;
    last_p = every_word ? 63 : 14;
    last_c = every_word ? 255 : 181;
    for (int word = 0; word <= last_p; word++) load_word(0, word, source.proposal_word[word], every_part);
    staged_valid = 0;
    for (int word = 0; word <= last_c; word++) load_word(1, word, source.classifier_word[word], every_part);
    model.load_weights(source);
  endtask

  // CONFIGURATION
  int cfg_s1;
  int cfg_s2;
  int cfg_t1;
  int cfg_t2;
  int cfg_t3;
  int cfg_detection;

  function bit [31:0] proposal_config(int threshold);
    return {threshold[7:0], 11'b0, cfg_s2[4:0], 3'b0, cfg_s1[4:0]};
  endfunction

  function bit [31:0] classifier_config();
    return {cfg_detection[7:0], 3'b0, cfg_t3[4:0], 3'b0, cfg_t2[4:0], 3'b0, cfg_t1[4:0]};
  endfunction

  task automatic configure(int beats, int lines, int threshold, bit classifier_on);
    reg_write_word(ADDR_FRAME_BEATS, beats);
    reg_write_word(ADDR_FRAME_LINES, lines);
    reg_write_word(ADDR_PROPOSAL_CONFIG, proposal_config(threshold));
    reg_write_word(ADDR_CLASSIFIER_CONFIG, classifier_config());
    reg_write_word(ADDR_CONTROL, {30'b0, classifier_on, 1'b1});
  endtask

  task automatic set_threshold(int threshold);
    reg_write_word(ADDR_PROPOSAL_CONFIG, proposal_config(threshold));
  endtask

  // Brightness proposal weights and random classifier weights.
  task automatic standard_weights();
    weights = new();
    weights.make_brightness_proposal(rng);
    weights.make_random_classifier(rng);
    cfg_s1 = 3;
    cfg_s2 = 7;
    cfg_t1 = RANDOM_T1;
    cfg_t2 = RANDOM_T2;
    cfg_t3 = RANDOM_T3;
    cfg_detection = -128;
    load_weights(weights, 0, 0);
  endtask

  // PATTERNS
  function automatic foehn_levels dark_levels(int beats, int lines);
    foehn_levels level;
    level = new(beats, lines, DARK);
    return level;
  endfunction

  // tile (ty, tx) made bright, and a neighbour passes too when its four blocks are bright
  function automatic void light_tile(foehn_levels level, int ty, int tx);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++)
        level.set(ty + j, tx + i, BRIGHT);
  endfunction

  function automatic bit intended(foehn_levels level, int ty, int tx);
    return level.get(ty, tx) == BRIGHT && level.get(ty, tx + 1) == BRIGHT &&
           level.get(ty + 1, tx) == BRIGHT && level.get(ty + 1, tx + 1) == BRIGHT;
  endfunction

  function automatic foehn_frame make_frame(int beats, int lines, foehn_levels level);
    foehn_frame frame;
    frame = new(beats, lines);
    for (int line = 0; line < lines; line += 2)
      for (int column = 0; column < 4 * beats; column += 2) begin
        int spread;
        int base;
        spread = level.get(line / 16, column / 16) == BRIGHT ? 60 : 30;
        base = clamp(level.get(line / 16, column / 16) + rng.range(-spread, spread), 0, 252);
        for (int y = 0; y < 2; y++)
          for (int x = 0; x < 2; x++)
            frame.put(line + y, column + x, base + rng.range(0, 3));
      end
    return frame;
  endfunction

  // Scores of every tile of a frame under the loaded proposal weights, row
  // by row in a flat array.
  function automatic void trial_scores(foehn_frame frame, ref int score []);
    foehn_model trial;
    trial = new();
    trial.load_weights(weights);
    trial.shift_s1 = cfg_s1;
    trial.shift_s2 = cfg_s2;
    trial.proposal_enable = 1;
    trial.proposal_threshold = -128;
    trial.keep_scores = 1;
    trial.frame_beats_next = frame.beats;
    trial.frame_lines_next = frame.lines;
    for (int line = 0; line < frame.lines; line++)
      for (int index = 0; index < frame.beats; index++)
        trial.accept_beat(frame.beat(line, index), line == 0 && index == 0, index == frame.beats - 1, 0);
    score = new[trial.logged_score.size()];
    foreach (trial.logged_score[k]) score[k] = trial.logged_score[k];
  endfunction

  // The threshold lies midway between the lowest score of an intended tile
  // and the highest of the others, so that later frames drawn from the same
  // blocks pass the same tiles.
  function automatic int choose_threshold(foehn_frame frame, foehn_levels level, output int passing);
    int score [];
    int columns;
    int lowest;
    int highest_other;
    trial_scores(frame, score);
    columns = frame.beats / 4 - 1;
    lowest = 127;
    highest_other = -129;
    passing = 0;
    foreach (score[k]) begin
      if (intended(level, k / columns, k % columns)) begin
        passing++;
        if (score[k] < lowest) lowest = score[k];
      end else if (score[k] > highest_other) begin
        highest_other = score[k];
      end
    end
    if (highest_other >= lowest)
      fail($sformatf("stimulus: an unintended tile scores %0d, an intended one %0d", highest_other, lowest));
    if (passing == 0) return 127;
    return (lowest + highest_other + 1) >>> 1;
  endfunction

  function automatic int count_over(foehn_frame frame, int threshold);
    int score [];
    int count;
    trial_scores(frame, score);
    count = 0;
    foreach (score[k]) if (score[k] >= threshold) count++;
    return count;
  endfunction

  // The lowest score that at least half of the tiles reach, found by
  // counting, since the simulator sorts negative integers as unsigned.
  function automatic int median_score(foehn_frame frame);
    int score [];
    int lowest;
    int highest;
    trial_scores(frame, score);
    lowest = 127;
    highest = -128;
    foreach (score[k]) begin
      if (score[k] < lowest) lowest = score[k];
      if (score[k] > highest) highest = score[k];
    end
    for (int value = highest; value >= lowest; value--) begin
      int count;
      count = 0;
      foreach (score[k]) if (score[k] >= value) count++;
      if (2 * count >= score.size()) begin
        info($sformatf("trial scores from %0d to %0d, median %0d", lowest, highest, value));
        return value;
      end
    end
    return lowest;
  endfunction

  // CHECKS
  task automatic wait_core(longint cycles);
    longint target;
    target = core_cycle + cycles;
    while (core_cycle < target) @(posedge clk_core);
  endtask

  function longint row_cycles(int beats);
    return longint'(2.0 * beats * ISP_PERIOD / core_period) + 1;
  endfunction

  // The scored tiles of a drained frame are all recorded before the next
  // line is sent, so no candidate can go stale.
  task automatic drain_tiles();
    longint deadline;
    wait_core(4);
    deadline = core_cycle + 6 * row_cycles(model.beats) + 4000 + longint'(model.open_candidates()) * 2400;
    while (model.open_must_records() > 0 && core_cycle < deadline) wait_core(64);
    if (model.open_must_records() > 0)
      fail($sformatf("%0d records still missing after draining a tile row", model.open_must_records()));
  endtask

  function bit status_idle(bit [31:0] status);
    return status[6:0] == 0 && !status[8] && !status[9];
  endfunction

  task automatic wait_quiet(longint timeout);
    longint deadline;
    bit [31:0] status;
    int idle_reads;
    deadline = core_cycle + timeout;
    idle_reads = 0;
    while (idle_reads < 2) begin
      if (core_cycle > deadline) begin
        fail($sformatf("block not idle after %0d core cycles, status %h, %0d records missing",
                       timeout, status, model.open_must_records()));
        return;
      end
      if (model.open_must_records() == 0) begin
        reg_read_word(ADDR_STATUS, status);
        if (status_idle(status) && det_valid !== 1'b1) idle_reads++;
        else idle_reads = 0;
      end
      wait_core(1000);
    end
  endtask

  // Counters once the block is idle.
  task automatic check_counters(string where);
    bit [31:0] done;
    bit [31:0] abandoned;
    bit [31:0] passed;
    bit [31:0] issued;
    bit [31:0] dropped;
    bit [31:0] refused;
    bit [31:0] detections;
    bit [31:0] status;
    reg_read_word(ADDR_FRAMES_DONE, done);
    reg_read_word(ADDR_FRAMES_ABANDONED, abandoned);
    reg_read_word(ADDR_TILES_PASSED, passed);
    reg_read_word(ADDR_ISSUED, issued);
    reg_read_word(ADDR_DROPPED, dropped);
    reg_read_word(ADDR_REFUSED, refused);
    reg_read_word(ADDR_DETECTIONS, detections);
    reg_read_word(ADDR_STATUS, status);
    info($sformatf("%s: done %0d abandoned %0d passed %0d issued %0d dropped %0d refused %0d detections %0d status %h",
                   where, done, abandoned, passed, issued, dropped, refused, detections, status));
    if (issued + dropped + refused != passed)
      fail($sformatf("%s: TILES_PASSED %0d is not ISSUED + DROPPED + REFUSED (%0d + %0d + %0d) while idle",
                     where, passed, issued, dropped, refused));
    if (detections != records_since_reset)
      fail($sformatf("%s: DETECTIONS %0d, records taken %0d", where, detections, records_since_reset));
    if (!status_idle(status)) fail($sformatf("%s: STATUS %h not idle", where, status));
    if (model_loose) return;
    if (done != model.frames_done) fail($sformatf("%s: FRAMES_DONE %0d, expected %0d", where, done, model.frames_done));
    if (abandoned != model.frames_abandoned)
      fail($sformatf("%s: FRAMES_ABANDONED %0d, expected %0d", where, abandoned, model.frames_abandoned));
    if (passed != model.tiles_passed) fail($sformatf("%s: TILES_PASSED %0d, expected %0d", where, passed, model.tiles_passed));
    if (issued < model.records || issued > model.records + model.silent_candidates())
      fail($sformatf("%s: CANDIDATES_ISSUED %0d outside %0d to %0d", where, issued, model.records,
                     model.records + model.silent_candidates()));
    if (dropped > model.unrecorded_stale())
      fail($sformatf("%s: CANDIDATES_DROPPED %0d, but only %0d unrecorded candidates went stale", where, dropped,
                     model.unrecorded_stale()));
    if (refused > model.unrecorded_refusable())
      fail($sformatf("%s: CANDIDATES_REFUSED %0d, but only %0d unrecorded candidates could be refused", where, refused,
                     model.unrecorded_refusable()));
    if (int'(status[21:16]) != model.write_row())
      fail($sformatf("%s: write row %0d, expected %0d", where, status[21:16], model.write_row()));
  endtask

  // Counters read one by one while the block runs. In this order the sum of
  // the outcomes can only trail TILES_PASSED, by the candidates waiting.
  task automatic check_counters_running(string where);
    bit [31:0] passed_before;
    bit [31:0] passed_after;
    bit [31:0] issued;
    bit [31:0] dropped;
    bit [31:0] refused;
    longint outcome;
    reg_read_word(ADDR_TILES_PASSED, passed_before);
    reg_read_word(ADDR_ISSUED, issued);
    reg_read_word(ADDR_DROPPED, dropped);
    reg_read_word(ADDR_REFUSED, refused);
    reg_read_word(ADDR_TILES_PASSED, passed_after);
    outcome = longint'(issued) + dropped + refused;
    if (outcome > passed_after)
      fail($sformatf("%s: ISSUED + DROPPED + REFUSED %0d above TILES_PASSED %0d", where, outcome, passed_after));
    if (longint'(passed_before) - outcome > QUEUE_PLACES + 119)
      fail($sformatf("%s: %0d passing tiles unaccounted for", where, longint'(passed_before) - outcome));
  endtask

  task automatic finish_checks();
    ready_mode = 0;
    wait_quiet(400000);
    model.final_check();
    drain_model_messages();
  endtask

  // POWER-UP
  task automatic power_up(real length);
    rst_core_n = 1'b0;
    rst_isp_n = 1'b0;
    rst_reg_n = 1'b0;
    isp_fall = 0;
    reg_fall = 0;
    core_fall = 0;
    #(40.0);
    monitor_on = 1;
    #(length - 40.0 + rng.range(0, 3000) / 1000.0);
    case (rng.range(0, 2))
      0: begin rst_core_n = 1'b1; #(rng.range(0, 9000) / 1000.0); rst_isp_n = 1'b1; rst_reg_n = 1'b1; end
      1: begin rst_reg_n = 1'b1; rst_isp_n = 1'b1; #(rng.range(0, 9000) / 1000.0); rst_core_n = 1'b1; end
      default: begin rst_isp_n = 1'b1; #(rng.range(0, 9000) / 1000.0); rst_core_n = 1'b1; rst_reg_n = 1'b1; end
    endcase
    #(ISP_RESUME + 10.0);
  endtask

  `include "foehn_roi_tb_runs.svh"

  // RUNS
  // Each run is a process of its own, which keeps the simulator's code for
  // any one process small.
  bit run_started = 0;
  bit run_finished = 0;

  initial begin wait (run_started); if (test == "workload") begin run_workload(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "reset_isp") begin run_reset_isp(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "reset_reg") begin run_reset_reg(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "reset_core") begin run_reset_core(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "resets") begin run_resets(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "registers") begin run_registers(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "backpressure") begin run_backpressure(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "overload") begin run_overload(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "malformed") begin run_malformed(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "downscale") begin run_downscale(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "frames") begin run_frames(); run_finished = 1; end end
  initial begin wait (run_started); if (test == "positions") begin run_positions(); run_finished = 1; end end

  // MAIN
  initial begin
    longint timeout_us;
    rst_core_n = 1'b0;
    rst_isp_n = 1'b0;
    rst_reg_n = 1'b0;
    isp_valid = 1'b0;
    isp_data = '0;
    isp_sof = 1'b0;
    isp_eol = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    det_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    core_cycle = 0;
    monitor_on = 0;
    model_loose = 0;
    host_busy = 0;
    host_abort = 0;
    host_hold = 0;
    host_pending = 0;
    isp_abort = 0;
    isp_pending = 0;
    run_started = 0;
    run_finished = 0;
    ready_mode = 0;
    ready_percent = 100;
    staged_valid = 0;
    access_open = 0;
    request_must_drop = 0;
    held_valid = 0;
    records_since_reset = 0;
    beats_accepted = 0;
    isp_ready_fell = 0;
    longest_access = 0;
    longest_commit = 0;
    isp_rise = 0;
    reg_rise = 0;
    core_rise = 0;
    core_period = 0.943;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    if (!$value$plusargs("record_latency=%d", record_latency)) record_latency = RECORD_LATENCY;
    model = new();
    ready_rng = new(seed * 7 + 3);
    rng = new(seed);
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run %s not finished after %0d us", test, timeout_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    info($sformatf("run %s, seed %0d, clk_core %0.3f ns", test, seed, core_period));
    if (!(test inside {"workload", "reset_isp", "reset_reg", "reset_core", "resets", "registers", "backpressure",
                       "overload", "malformed", "downscale", "frames", "positions"}))
      fail($sformatf("unknown run %s", test));
    else begin
      run_started = 1;
      wait (run_finished);
    end
    drain_model_messages();
    info($sformatf("longest access %0d clk_reg cycles, longest weight commit %0d, %0d beats, %0d records",
                   longest_access, longest_commit, beats_accepted, record_cycle.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
