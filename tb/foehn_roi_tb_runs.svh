  // SHARED STEPS
  bit background_on = 0;

  function automatic foehn_levels tiles_lit(int beats, int lines, int columns [$]);
    foehn_levels level;
    level = dark_levels(beats, lines);
    for (int ty = 0; ty < lines / 16 - 1; ty++)
      foreach (columns[k]) light_tile(level, ty, columns[k]);
    return level;
  endfunction

  function automatic foehn_levels all_bright(int beats, int lines);
    foehn_levels level;
    level = new(beats, lines, BRIGHT);
    return level;
  endfunction

  // A frame and the threshold that passes exactly its intended tiles.
  task automatic prepare(int beats, int lines, foehn_levels level, output foehn_frame frame, output int threshold,
                         input int expected = -1);
    int passing;
    frame = make_frame(beats, lines, level);
    threshold = choose_threshold(frame, level, passing);
    if (expected >= 0 && passing != expected)
      fail($sformatf("stimulus: %0d intended tiles, expected %0d", passing, expected));
  endtask

  task automatic configure_geometry(int beats, int lines);
    model.score_allowance = 2 * row_cycles(beats) + 2000;
    reg_write_word(ADDR_FRAME_BEATS, beats);
    reg_write_word(ADDR_FRAME_LINES, lines);
  endtask

  task automatic setup(int beats, int lines, int threshold, bit classifier_on = 1);
    model.score_allowance = 2 * row_cycles(beats) + 2000;
    configure(beats, lines, threshold, classifier_on);
  endtask

  // A record waiting at the port, with the counters shown when none comes.
  task automatic wait_det_valid(longint timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    while (det_valid !== 1'b1 && core_cycle < deadline) @(posedge clk_core);
    if (det_valid !== 1'b1) begin
      fail($sformatf("no record offered within %0d core cycles", timeout));
      check_counters("no record offered");
    end
  endtask

  task automatic wait_records(longint count, longint timeout);
    longint deadline;
    deadline = core_cycle + timeout;
    while (record_cycle.size() < count && core_cycle < deadline) wait_core(32);
    if (record_cycle.size() < count) fail($sformatf("only %0d of %0d records arrived", record_cycle.size(), count));
  endtask

  task automatic background_reads();
    bit [31:0] data;
    background_on = 1;
    fork
      while (background_on) begin
        if (rst_reg_n === 1'b1 && rst_core_n === 1'b1 && !host_abort) begin
          reg_read_word(ADDR_ID, data);
          if (data !== ID_VALUE && rst_reg_n === 1'b1 && rst_core_n === 1'b1 && !host_abort)
            fail($sformatf("ID reads %h", data));
        end
        repeat (rng.range(1, 6)) @(posedge clk_reg);
      end
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    while (host_busy) @(posedge clk_reg);
  endtask

  task automatic expect_configuration(string where, int beats, int lines, int threshold, bit [1:0] control);
    expect_register(ADDR_CONTROL, 32'h3, control, {where, " CONTROL"});
    expect_register(ADDR_FRAME_BEATS, 32'h1FF, beats, {where, " FRAME_BEATS"});
    expect_register(ADDR_FRAME_LINES, 32'h7FF, lines, {where, " FRAME_LINES"});
    expect_register(ADDR_PROPOSAL_CONFIG, 32'hFF00_1F1F, proposal_config(threshold), {where, " PROPOSAL_CONFIG"});
    expect_register(ADDR_CLASSIFIER_CONFIG, 32'hFF1F_1F1F, classifier_config(), {where, " CLASSIFIER_CONFIG"});
  endtask

  task automatic expect_core_reset_state(string where);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {where, " ID"});
    expect_register(ADDR_CONTROL, 32'h3, 0, {where, " CONTROL"});
    expect_register(ADDR_FRAME_BEATS, 32'h1FF, 480, {where, " FRAME_BEATS"});
    expect_register(ADDR_FRAME_LINES, 32'h7FF, 1080, {where, " FRAME_LINES"});
    expect_register(ADDR_PROPOSAL_CONFIG, 32'hFF00_1F1F, 0, {where, " PROPOSAL_CONFIG"});
    expect_register(ADDR_CLASSIFIER_CONFIG, 32'hFF1F_1F1F, 0, {where, " CLASSIFIER_CONFIG"});
    for (int address = ADDR_FRAMES_DONE; address <= ADDR_DETECTIONS; address++)
      expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("%s counter %h", where, address));
    expect_register(ADDR_STATUS, 32'h003F_037F, 0, {where, " STATUS"});
  endtask

  // A request raised as the reset input rises, which the port must take once
  // it resumes.
  task automatic access_across_release(int which, bit write, int address, bit [31:0] data, bit held,
                                       output bit [31:0] read_data);
    int cycles;
    while (host_busy) @(posedge clk_reg);
    host_busy = 1;
    if (!held) begin
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address[11:0];
      reg_wdata = data;
    end
    case (which)
      1: rst_reg_n = 1'b1;
      2: rst_core_n = 1'b1;
      default: begin
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
      end
    endcase
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1 || cycles > 200) break;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) fail($sformatf("access across a reset release never acknowledged (%0d cycles)", cycles));
    else if (cycles > REG_RESUME + ACCESS_BOUND)
      fail($sformatf("access across a reset release acknowledged after %0d clk_reg cycles, bound %0d",
                     cycles, REG_RESUME + ACCESS_BOUND));
    if (write && reg_ack === 1'b1) model.write_register(address, data);
    host_busy = 0;
  endtask

  // An access that a reset input cuts at a chosen clk_reg edge and phase.
  task automatic cut_access(int which, bit write, int address, bit [31:0] data, int edges, real phase, real length);
    bit [31:0] unused;
    bit acked;
    real fall;
    fork
      reg_access(write, address, data, unused, acked, write && address >= 12'h400 ? COMMIT_BOUND : ACCESS_BOUND);
      begin
        @(posedge clk_reg);
        repeat (edges) @(posedge clk_reg);
        #(phase);
        if (which != 2) rst_reg_n = 1'b0;
        if (which != 1) rst_core_n = 1'b0;
        fall = $realtime;
        host_abort = 1;
      end
    join
    host_abort = 0;
    reg_req = 1'b0;
    if (acked && write && address < 12'h400) model.write_register(address, data);
    #(fall + length - $realtime);
  endtask

  // RECORD LATENCY
  // Records first to last - 1 of frames W beats wide, checked where the
  // interface fixes their latency: the only passing tile of its tile row, tx
  // at most W / 8 - 5, every earlier candidate recorded before the beat that
  // completes the row or finished by its bounds, and det_ready high from
  // that beat to the record.
  // A beat whose clk_isp edge meets a clk_core edge is skipped, because the
  // synchronizer may take it at either edge.
  task automatic check_record_latency(int first, int last, int beats, string where, inout int checked);
    for (int k = first; k < last; k++) begin
      candidate_t candidate;
      longint ready_cycle;
      longint phase;
      longint period;
      bit idle;
      if (record_index[k] < 0) continue;
      candidate = model.candidates[record_index[k]];
      if (candidate.tile_column > beats / 8 - 5 || candidate.free_content) continue;
      if (!line_end_time.exists(candidate.complete_cycle)) continue;
      if (record_index[k] > 0 && model.candidates[record_index[k] - 1].frame == candidate.frame &&
          model.candidates[record_index[k] - 1].tile_row == candidate.tile_row) continue;
      if (record_index[k] + 1 < model.candidates.size() && model.candidates[record_index[k] + 1].frame == candidate.frame &&
          model.candidates[record_index[k] + 1].tile_row == candidate.tile_row) continue;
      if (model.blocked_cycles(candidate.complete_cycle, record_cycle[k]) != 0) continue;
      idle = 1;
      for (int j = 0; j < record_index[k]; j++)
        if (!model.candidates[j].dead && model.candidates[j].state != 1 &&
            model.candidates[j].issue_bound + CANDIDATE_CYCLES_BOUND >= candidate.complete_cycle) idle = 0;
      for (int j = 0; j < k; j++)
        if (record_cycle[j] > candidate.complete_cycle) idle = 0;
      if (!idle) continue;
      period = longint'(core_period * 1000.0 + 0.5);
      phase = longint'((line_end_time[candidate.complete_cycle] - core_start) * 1000.0 + 0.5) % period;
      if (phase == 0) continue;
      ready_cycle = record_cycle[k] - candidate.complete_cycle;
      checked++;
      if (ready_cycle != record_latency + candidate.tile_column)
        fail($sformatf("%s: record frame %0d ty %0d tx %0d valid %0d core cycles after the last beat of its tile row, expected %0d + %0d",
                       where, candidate.frame, candidate.tile_row, candidate.tile_column, ready_cycle, record_latency,
                       candidate.tile_column));
    end
  endtask

  // CANDIDATE CYCLES
  // Record to record between adjacent candidates of one tile row, both
  // recorded, after the first two of the row, while the rest of the row
  // waits in the queue.
  task automatic candidate_intervals(output longint longest, output longint mean, output int count);
    longint total;
    int group_size;
    longest = 0;
    total = 0;
    count = 0;
    group_size = 0;
    for (int k = 1; k < record_index.size(); k++) begin
      candidate_t previous;
      candidate_t current;
      if (record_index[k] < 0 || record_index[k - 1] < 0) continue;
      previous = model.candidates[record_index[k - 1]];
      current = model.candidates[record_index[k]];
      if (current.frame != previous.frame || current.tile_row != previous.tile_row) begin
        group_size = 0;
        continue;
      end
      group_size++;
      if (record_index[k] != record_index[k - 1] + 1 || group_size < 2) continue;
      total += record_cycle[k] - record_cycle[k - 1];
      count++;
      if (record_cycle[k] - record_cycle[k - 1] > longest) longest = record_cycle[k] - record_cycle[k - 1];
    end
    mean = count > 0 ? total / count : 0;
  endtask

  // WORKLOAD
  // Every tile of a full-width tile row passes. Its rows come at the port's
  // full rate, the rows in which it is served at 1080p60 line times, and the
  // rest at full rate until its candidates go stale.
  task automatic run_workload();
    foehn_frame first;
    foehn_frame second;
    int threshold;
    longint longest;
    longint mean;
    int count;
    real steady_from;
    real steady_to;
    power_up(100.0);
    standard_weights();
    prepare(480, 32, all_bright(480, 32), first, threshold, 119);
    second = make_frame(480, 32, all_bright(480, 32));
    setup(480, 32, threshold);
    background_on = 1;
    fork
      while (background_on) begin
        wait_core(20000);
        if (background_on) check_counters_running("workload");
      end
    join_none
    send_lines(first, 0, 31, 0, 0);
    steady_from = $realtime;
    send_lines(second, 0, 3, LINE_1080P60 * core_period, 0);
    steady_to = $realtime;
    send_lines(second, 4, 13, 0, 0);
    background_on = 0;
    finish_checks();
    check_counters("workload");
    candidate_intervals(longest, mean, count);
    if (count < 10) fail($sformatf("only %0d record intervals in steady state", count));
    else begin
      info($sformatf("candidate cycles: longest %0d, mean %0d over %0d intervals", longest, mean, count));
      $display("FIGURE candidate_cycles %0d", longest);
      $display("FIGURE steady_from_ns %0d", longint'(steady_from));
      $display("FIGURE steady_to_ns %0d", longint'(steady_to));
      if (longest > CANDIDATE_CYCLES_BOUND)
        fail($sformatf("candidate cycles %0d above the bound of %0d", longest, CANDIDATE_CYCLES_BOUND));
    end
  endtask

  // OVERLOAD
  // Tile row 1 passes in all 119 tiles and tile row 2 in 100, while tile row
  // 0, whose layer-1 rows see the zeros above the frame, passes in none. The
  // rows before tile row 1 is scored come at the port's full rate, every
  // later one at 1080p60 line times.
  task automatic run_overload();
    foehn_frame first;
    foehn_frame second;
    foehn_levels level;
    int threshold;
    bit [31:0] dropped_first;
    bit [31:0] refused;
    int served [3];
    int passing [3];
    longint last_row [3];
    longint scored_row [3];
    longint stale_row [3];
    longint longest;
    longint mean;
    int count;
    real line_time;
    power_up(100.0);
    standard_weights();
    level = dark_levels(480, 64);
    for (int by = 1; by < 3; by++)
      for (int bx = 0; bx < level.columns; bx++)
        level.set(by, bx, BRIGHT);
    for (int bx = 0; bx <= 100; bx++) level.set(3, bx, BRIGHT);
    prepare(480, 64, level, first, threshold, 219);
    second = make_frame(480, 64, dark_levels(480, 64));
    if (count_over(second, threshold) != 0) fail("stimulus: a tile of the dark frame passes");
    setup(480, 64, threshold);
    line_time = LINE_1080P60 * core_period;
    send_lines(first, 0, 47, 0, 0);
    send_lines(first, 48, 63, line_time, 0);
    fork
      begin
        wait_core(3000);
        reg_read_word(ADDR_DROPPED, dropped_first);
      end
      send_lines(second, 0, 15, line_time, 0);
    join
    finish_checks();
    check_counters("overload");
    reg_read_word(ADDR_REFUSED, refused);
    if (refused != 0) fail($sformatf("%0d tiles refused at 1080p60 line times", refused));

    // served per tile row against the window between scoring and staleness
    candidate_intervals(longest, mean, count);
    if (count == 0) mean = CANDIDATE_CYCLES_BOUND;
    for (int row = 0; row < 3; row++) begin
      served[row] = 0;
      passing[row] = 0;
      last_row[row] = model.row_end_cycle[8 * row + 15];
      scored_row[row] = model.row_end_cycle[8 * row + 16];
      stale_row[row] = model.row_end_cycle[8 * row + OLDEST_AGE];
    end
    foreach (model.candidates[k])
      if (model.candidates[k].frame == 0) passing[model.candidates[k].tile_row]++;
    foreach (record_index[k])
      if (record_index[k] >= 0 && model.candidates[record_index[k]].frame == 0)
        served[model.candidates[record_index[k]].tile_row]++;
    for (int row = 1; row < 3; row++) begin
      longint low;
      longint high;
      low = (stale_row[row] - scored_row[row] - mean) / mean + 1;
      high = (stale_row[row] - last_row[row]) / mean + 2;
      if (low > passing[row]) low = passing[row];
      if (high > passing[row]) high = passing[row];
      info($sformatf("tile row %0d: %0d passing, %0d served, %0d dropped, 0 refused; window of %0d to %0d cycles at %0d a candidate gives %0d to %0d",
                     row, passing[row], served[row], passing[row] - served[row], stale_row[row] - scored_row[row],
                     stale_row[row] - last_row[row], mean, low, high));
      if (served[row] < low || served[row] > high)
        fail($sformatf("tile row %0d: %0d served, the window allows %0d to %0d", row, served[row], low, high));
    end
    if (passing[1] != 119 || passing[2] != 100) fail("stimulus: tile rows 1 and 2 should pass in 119 and 100 tiles");
    if (served[1] < 96) fail($sformatf("only %0d of 119 candidates served at 1080p60 line times, at least 96 expected", served[1]));
    if (dropped_first != passing[1] - served[1])
      fail($sformatf("CANDIDATES_DROPPED %0d once tile row 1 went stale, expected %0d", dropped_first, passing[1] - served[1]));
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    foehn_frame frame;
    int threshold;
    foehn_levels level;
    longint stall_start;
    longint release_cycle;
    int first_after;
    int stale_records;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(64, 32, '{0, 1, 2, 9, 10, 11});
    prepare(64, 32, level, frame, threshold, 6);
    setup(64, 32, threshold);

    // random back-pressure
    ready_mode = 1;
    ready_percent = 35;
    send_frame(frame);
    frame = make_frame(64, 32, level);
    ready_percent = 70;
    send_frame(frame);
    ready_mode = 0;
    wait_quiet(100000);
    check_counters("random back-pressure");

    // det_ready low for 64 row times, past the wrap of the sequence number
    frame = make_frame(64, 32, level);
    send_lines(frame, 0, 31, 0, 0);
    wait_records(record_cycle.size() + 1, 20000);
    ready_mode = 2;
    stall_start = core_cycle;
    for (int k = 0; k < 4; k++) begin
      frame = make_frame(64, 32, level);
      send_frame(frame, 0, 0);
    end
    release_cycle = core_cycle;
    first_after = record_cycle.size();
    ready_mode = 0;
    info($sformatf("det_ready low for %0d core cycles", release_cycle - stall_start));
    wait_quiet(100000);
    stale_records = 0;
    for (int k = first_after; k < record_index.size(); k++) begin
      candidate_t candidate;
      longint stale;
      if (record_index[k] < 0) continue;
      candidate = model.candidates[record_index[k]];
      stale = model.stale_cycle(candidate);
      if (stale >= 0 && stale < release_cycle) begin
        stale_records++;
        if (candidate.complete_cycle > stall_start)
          fail($sformatf("frame %0d ty %0d tx %0d recorded after release though it was scored during the stall and went stale",
                         candidate.frame, candidate.tile_row, candidate.tile_column));
      end
    end
    if (stale_records > 4) fail($sformatf("%0d records after release from candidates that went stale", stale_records));
    check_counters("long stall");

    // classifier disabled for 32 rows, then enabled
    reg_write_word(ADDR_CONTROL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      frame = make_frame(64, 32, level);
      send_frame(frame, 0, 0);
    end
    reg_write_word(ADDR_CONTROL, 32'h3);
    wait_quiet(100000);

    // classifier enabled at age 22
    // A tile row waits with the classifier disabled until the write row is
    // 22 rows past its top. The classifier then takes the first candidate at
    // once, and the rest go stale before it is free again, so any of them
    // that it still took would be evaluated on rows already rewritten and
    // its record would differ from the model's.
    reg_write_word(ADDR_CONTROL, 32'h1);
    frame = make_frame(64, 32, level);
    send_frame(frame, 0, 0);
    frame = make_frame(64, 32, dark_levels(64, 32));
    send_lines(frame, 0, 11, 0, 0);
    reg_write_word(ADDR_CONTROL, 32'h3);
    send_lines(frame, 12, 31, 0, 0);
    wait_quiet(100000);
    check_counters("classifier enabled at age 22");

    frame = make_frame(64, 32, level);
    ready_mode = 1;
    ready_percent = 50;
    send_frame(frame);
    finish_checks();
    check_counters("backpressure");
  endtask

  // REGISTERS
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] pattern;
    int rw_address [5];
    bit [31:0] rw_mask [5];
    int unmapped [$];
    foehn_weights second;
    foehn_weights third;
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    power_up(100.0);

    // reset values
    expect_core_reset_state("after reset");

    // read and write
    rw_address = '{ADDR_CONTROL, ADDR_FRAME_BEATS, ADDR_FRAME_LINES, ADDR_PROPOSAL_CONFIG, ADDR_CLASSIFIER_CONFIG};
    rw_mask = '{32'h3, 32'h1FF, 32'h7FF, 32'hFF00_1F1F, 32'hFF1F_1F1F};
    foreach (rw_address[k]) begin
      for (int round = 0; round < 4; round++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 3 ? 32'h0 : rng.next();
        reg_write_word(rw_address[k], pattern);
        expect_register(rw_address[k], rw_mask[k], pattern, $sformatf("register %h", rw_address[k]));
      end
      pattern = rng.next();
      reg_write_word(rw_address[k], pattern);
    end

    // read-only, unmapped and weight addresses
    for (int address = ADDR_ID; address <= ADDR_STATUS; address++) begin
      if (address >= ADDR_CONTROL && address <= ADDR_CLASSIFIER_CONFIG) continue;
      if (address > ADDR_CLASSIFIER_CONFIG && address < ADDR_FRAMES_DONE) continue;
      reg_write_word(address, rng.next());
    end
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    for (int address = ADDR_FRAMES_DONE; address <= ADDR_DETECTIONS; address++)
      expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("counter %h after a write", address));
    unmapped = '{12'h006, 12'h007, 12'h00F, 12'h018, 12'h01F, 12'h020, 12'h0FF, 12'h100, 12'h3FF};
    for (int k = 0; k < 6; k++) unmapped.push_back(rng.range(12'h018, 12'h3FF));
    foreach (unmapped[k]) begin
      reg_write_word(unmapped[k], rng.next());
      expect_register(unmapped[k], 32'hFFFF_FFFF, 0, $sformatf("unmapped address %h", unmapped[k]));
    end
    foreach (rw_address[k]) begin
      reg_read_word(rw_address[k], data);
    end
    for (int k = 0; k < 8; k++) begin
      int address;
      address = k < 4 ? rng.range(12'h400, 12'h5FF) : rng.range(12'h800, 12'hFFF);
      reg_read_word(address, data);
    end
    reg_read_word(12'h5FF, data);
    reg_read_word(12'hFFF, data);

    // a request held after its acknowledge is not a new access
    host_hold = 1;
    reg_read_word(ADDR_ID, data);
    host_hold = 0;
    repeat (6) @(posedge clk_reg);
    reg_req = 1'b0;
    @(posedge clk_reg);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a held request");

    // WEIGHT LOAD WITH THE ISP PORT IN RESET
    standard_weights();
    level = all_bright(64, 32);
    prepare(64, 32, level, frame, threshold, 15);
    setup(64, 32, threshold);
    send_lines(frame, 0, 31, 0, 0);
    wait_records(1, 20000);
    ready_mode = 2;
    frame = make_frame(64, 32, level);
    send_lines(frame, 0, 4, 0, 0);
    send_line(frame, 5, 30, -1, 0);
    rst_isp_n = 1'b0;
    isp_valid = 1'b0;
    second = new();
    second.make_brightness_proposal(rng);
    second.make_random_classifier(rng);
    second.fill_unused(rng);
    model.weights_changing = 1;
    model.free_open_content();
    staged_valid = 0;
    for (int word = 0; word < 64; word++) load_word(0, word, second.proposal_word[word], 1);
    for (int word = 0; word < 256; word++) begin
      if (word == 128) ready_mode = 0;
      load_word(1, word, second.classifier_word[word], 1);
    end
    info($sformatf("full weight load done, longest access %0d, longest commit %0d clk_reg cycles",
                   longest_access, longest_commit));
    wait_quiet(200000);
    model.weights_changing = 0;
    weights = second;
    model.load_weights(second);
    rst_isp_n = 1'b1;
    #(ISP_RESUME + 10.0);
    prepare(64, 32, level, frame, threshold, 15);
    set_threshold(threshold);
    send_frame(frame);
    wait_quiet(100000);
    check_counters("after the weight load");

    // commits of unchanged words while both networks run
    frame = make_frame(64, 32, level);
    fork
      send_frame(frame);
      begin
        staged_valid = 0;
        for (int word = 0; word < 15; word++) load_word(0, word, second.proposal_word[word], 1);
        staged_valid = 0;
        for (int word = 0; word < 182; word++) load_word(1, word, second.classifier_word[word], 0);
      end
    join
    finish_checks();
    check_counters("registers");

    // changed proposal words committed while passes run
    // Each commit must reach the weight memory before it is acknowledged,
    // even when the proposal sequencer is busy in the cycle it is asked.
    third = new();
    third.copy_from(second);
    third.make_brightness_proposal(rng);
    model.weights_changing = 1;
    model.free_open_content();
    frame = make_frame(64, 32, level);
    fork
      send_frame(frame);
      begin
        staged_valid = 0;
        for (int word = 0; word < 15; word++) load_word(0, word, third.proposal_word[word], 1);
      end
    join
    wait_quiet(200000);
    model.weights_changing = 0;
    weights = third;
    model.load_weights(third);
    frame = make_frame(64, 32, level);
    set_threshold(median_score(frame));
    send_frame(frame);
    wait_quiet(100000);
    check_counters("after commits during passes");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at the end");
  endtask

  // MALFORMED FRAMES
  task automatic run_malformed();
    foehn_frame frame;
    foehn_frame next;
    foehn_levels level;
    int threshold;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(64, 48, '{0, 7, 14});
    prepare(64, 48, level, frame, threshold);
    setup(64, 48, threshold);

    // beats before the first sof
    send_junk(20, 1);
    send_frame(frame);
    wait_quiet(60000);
    check_counters("normal frame");

    // short even line in half row 10
    frame = make_frame(64, 48, level);
    send_lines(frame, 0, 19, 0, 1);
    send_line(frame, 20, 10, 9, 0);
    send_junk(30, 1);
    wait_quiet(60000);
    check_counters("short line");

    // long odd line after tile row 0 is complete
    frame = make_frame(64, 48, level);
    send_lines(frame, 0, 32, 0, 1);
    send_line(frame, 33, 69, -1, 0);
    isp_idle(2);
    wait_quiet(60000);
    check_counters("long line");

    // early sof in an odd line, starting the next frame
    frame = make_frame(64, 48, level);
    send_lines(frame, 0, 8, 0, 1);
    send_line(frame, 9, 17, -1, 0);
    frame = make_frame(64, 48, level);
    send_frame(frame);
    wait_quiet(60000);
    check_counters("early sof");

    // lines past FRAME_LINES
    send_line(frame, 0, 64, 63, 0);
    send_line(frame, 1, 64, 63, 0);
    isp_idle(2);
    wait_quiet(60000);
    check_counters("extra lines");

    // a size written inside a frame applies from the next sof
    frame = make_frame(64, 48, level);
    send_lines(frame, 0, 20, 0, 1);
    configure_geometry(128, 32);
    send_lines(frame, 21, 47, 0, 1);
    wait_quiet(60000);
    check_counters("size written inside a frame");
    level = tiles_lit(128, 32, '{0, 15, 30});
    prepare(128, 32, level, frame, threshold);
    set_threshold(threshold);
    send_frame(frame);
    wait_quiet(60000);
    check_counters("new size");

    // short line inside the last row of tile row 0
    frame = make_frame(128, 32, level);
    send_lines(frame, 0, 30, 0, 1);
    send_line(frame, 31, 20, 19, 0);
    isp_idle(2);
    wait_quiet(60000);
    check_counters("short line in the last row of a tile row");

    // one-beat lines, which abandon two frames inside a frame and one outside
    frame = make_frame(128, 32, level);
    send_lines(frame, 0, 5, 0, 1);
    send_line(frame, 6, 1, 0, 1);
    isp_idle(2);
    send_line(frame, 6, 1, 0, 1);
    isp_idle(2);
    wait_quiet(60000);
    check_counters("one-beat lines");

    // a one-beat line where an odd line would start, which abandons the
    // frame and then its own frame, skipping one row
    frame = make_frame(128, 32, level);
    send_lines(frame, 0, 6, 0, 1);
    send_line(frame, 7, 1, 0, 1);
    isp_idle(2);
    wait_quiet(60000);
    check_counters("one-beat line before an odd line");

    frame = make_frame(128, 32, level);
    send_frame(frame);
    finish_checks();
    check_counters("malformed");
    if (model.frames_abandoned != 9 || model.frames_done != 5)
      fail($sformatf("stimulus: model counts %0d done and %0d abandoned frames", model.frames_done, model.frames_abandoned));
  endtask

  // DOWNSCALE
  task automatic put_example(foehn_frame frame, int line, int column, int size, int a, int b, int c, int d);
    for (int y = 0; y < size; y += 2)
      for (int x = 0; x < size; x += 2) begin
        frame.put(line + y, column + x, a);
        frame.put(line + y, column + x + 1, b);
        frame.put(line + y + 1, column + x, c);
        frame.put(line + y + 1, column + x + 1, d);
      end
  endtask

  task automatic run_downscale();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    power_up(100.0);
    weights = new();
    weights.make_brightness_proposal(rng);
    weights.make_probe_classifier(rng);
    cfg_s1 = 3;
    cfg_s2 = 7;
    cfg_t1 = 0;
    cfg_t2 = 0;
    cfg_t3 = 0;
    cfg_detection = -128;
    load_weights(weights, 0, 0);
    setup(64, 32, -128);

    // random pixels, with the rounding example, and full-scale areas
    for (int k = 0; k < 3; k++) begin
      frame = new(64, 32);
      frame.texture(rng);
      put_example(frame, 2 + 8 * k, 16 * k, 16, 1, 0, 2, 1);
      put_example(frame, 16, 64 + 32 * k, 16, 254, 255, 255, 254);
      put_example(frame, 4, 160 + 16 * k, 16, 255, 255, 255, 255);
      put_example(frame, 20, 200, 8, 0, 1, 1, 1);
      send_frame(frame);
    end
    wait_quiet(60000);
    check_counters("probe weights");

    // quarter pixels of a flat frame summed exactly, threshold at the median
    weights.make_probe_proposal();
    staged_valid = 0;
    for (int word = 0; word < 15; word++) load_word(0, word, weights.proposal_word[word], 0);
    model.load_weights(weights);
    cfg_s1 = 0;
    cfg_s2 = 0;
    configure_geometry(64, 64);
    frame = new(64, 64);
    for (int line = 0; line < 64; line++)
      for (int column = 0; column < 256; column++)
        frame.put(line, column, 128 + rng.range(-6, 6));
    threshold = median_score(frame);
    set_threshold(threshold);
    info($sformatf("probe proposal weights: threshold %0d, %0d of 45 tiles pass", threshold, count_over(frame, threshold)));
    send_frame(frame);
    wait_quiet(100000);
    check_counters("probe proposal weights");

    // signed proposal weights with the threshold at the median score
    weights.make_signed_proposal(rng);
    staged_valid = 0;
    for (int word = 0; word < 15; word++) if (word != 9) load_word(0, word, weights.proposal_word[word], 0);

    // writes elsewhere between the parts of a proposal word
    for (int part = 0; part < 7; part++) reg_write_word(12'h400 + 8 * 9 + part, weights.proposal_word[9][32*part +: 32]);
    reg_write_word(ADDR_ID, rng.next());
    reg_write_word(ADDR_CONTROL, 32'h3);
    reg_write_word(ADDR_FRAME_BEATS, 64);
    reg_write_word(ADDR_FRAME_LINES, 32);
    reg_write_word(ADDR_PROPOSAL_CONFIG, proposal_config(-128));
    reg_write_word(ADDR_CLASSIFIER_CONFIG, classifier_config());
    reg_write_word(12'h006, rng.next());
    for (int part = 0; part < 7; part++) reg_write_word(12'h800 + 8 * 250 + part, rng.next());
    reg_write_word(12'h400 + 8 * 9 + 7, weights.proposal_word[9][255:224]);
    staged_valid = 0;
    model.load_weights(weights);
    cfg_s1 = 5;
    cfg_s2 = 6;
    configure_geometry(64, 64);
    level = dark_levels(64, 64);
    for (int by = 0; by < level.rows; by++)
      for (int bx = 0; bx < level.columns; bx++)
        level.set(by, bx, rng.range(30, 220));
    frame = make_frame(64, 64, level);
    threshold = median_score(frame);
    set_threshold(threshold);
    info($sformatf("signed proposal weights: threshold %0d, %0d of 45 tiles pass", threshold, count_over(frame, threshold)));
    send_frame(frame);
    wait_quiet(60000);
    check_counters("signed proposal weights");

    // zero padding above and right of the frame
    // The last tile of a single tile row sees both. A frame is drawn in which
    // it scores above every other tile, and it is sent with the threshold one
    // above that score and then at it, so a pixel taken in place of a zero
    // moves the tile across.
    begin
      int score [];
      int last;
      bit found;
      found = 0;
      configure_geometry(64, 32);
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        level = dark_levels(64, 32);
        for (int by = 0; by < level.rows; by++)
          for (int bx = 0; bx < level.columns; bx++)
            level.set(by, bx, rng.range(30, 220));
        frame = make_frame(64, 32, level);
        trial_scores(frame, score);
        last = score[14];
        found = last < 127;
        for (int tx = 0; tx < 14; tx++) if (score[tx] >= last) found = 0;
      end
      if (!found) fail("stimulus: no frame in which the last tile scores highest");
      set_threshold(last + 1);
      send_frame(frame);
      wait_quiet(60000);
      check_counters("edge padding, threshold above the last tile");
      set_threshold(last);
      send_frame(frame);
      wait_quiet(60000);
      check_counters("edge padding, threshold at the last tile");
    end

    // C2 sums just over the byte
    // Every C2 bias is 32,767, so each sum lies just over it and must clamp
    // to 255 in every lane. Output 0 adds all 32 C2 totals, which the clamp
    // fixes, and T3 = 9 keeps it within range, so a sum taken modulo the
    // byte in any lane lowers its score.
    begin
      for (int o = 0; o < classifier_channels; o++) begin
        weights.set_half_c(178 + (o >> 4), o % 16, 32767);
        weights.set_byte_c(144 + o, 0, 1);
        weights.set_half_c(180 + (o >> 4), o % 16, -32768);
      end
      staged_valid = 0;
      for (int word = 144; word < 182; word++)
        if (word < 176 || word >= 178) load_word(1, word, weights.classifier_word[word], 0);
      model.load_weights(weights);
      cfg_t3 = 9;
      reg_write_word(ADDR_CLASSIFIER_CONFIG, classifier_config());
      frame = make_frame(64, 32, all_bright(64, 32));
      set_threshold(median_score(frame));
      send_frame(frame);
    end
    finish_checks();
    check_counters("downscale");
  endtask

  // FRAMES
  task automatic run_frames();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    int heights [8];
    int three_pairs;
    int silent;
    power_up(100.0);
    standard_weights();
    cfg_detection = 75;
    heights = '{36, 40, 44, 36, 40, 44, 36, 40};
    setup(64, heights[0], 0);
    foreach (heights[f]) begin
      int first;
      int second;
      first = rng.range(3, 5);
      second = rng.range(8, 11);
      level = tiles_lit(64, heights[f], '{0, first, second, 14});
      prepare(64, heights[f], level, frame, threshold, 4);
      configure_geometry(64, heights[f]);
      set_threshold(threshold);
      send_frame(frame);
    end
    finish_checks();
    check_counters("frames");
    three_pairs = 0;
    silent = 0;
    foreach (model.candidates[k]) begin
      if (model.candidates[k].top % 8 != 0) three_pairs++;
      if (!model.candidates[k].emit) silent++;
    end
    info($sformatf("%0d rows written, %0d candidates, %0d spanning three bank pairs, %0d below the detection threshold",
                   model.write_row_absolute, model.candidates.size(), three_pairs, silent));
    if (model.write_row_absolute < 3 * SEQUENCE_MODULUS) fail("stimulus: the sequence number wrapped fewer than three times");
    if (three_pairs < 8) fail("stimulus: too few patches span three bank pairs");

    // ABANDONED FRAMES AFTER CONTENDED ROW WRITES
    // Patch reads take a pair before the odd line's read and write of a
    // word, which then waits in the write queue. Patches across three pairs
    // meet the pair of the rows being written, so these frames pass every
    // tile and are not drained: their candidates are evaluated while the
    // next frame arrives. Each is followed by a frame abandoned by a short
    // odd line in the last row of its tile row, after its first words. That
    // tile row gives no tile, and every record is checked against the model.
    // The first short line has the shortest length of the range.
    level = all_bright(64, 40);
    prepare(64, 40, level, frame, threshold, 15);
    configure_geometry(64, 40);
    set_threshold(threshold);
    cfg_detection = -128;
    reg_write_word(ADDR_CLASSIFIER_CONFIG, classifier_config());
    for (int k = 0; k < 2; k++) begin
      int length;
      send_frame(frame, 0, 0);
      frame = make_frame(64, 40, level);
      length = (k == 0) ? 17 : rng.range(17, 56);
      send_lines(frame, 0, 30, 0, 0);
      send_line(frame, 31, length, length - 1, 0);
      frame = make_frame(64, 40, level);
    end
    send_frame(frame);
    finish_checks();
    check_counters("abandoned frames");
    if (model.frames_abandoned != 2) fail("stimulus: two abandoned frames expected");
  endtask

  // TILE POSITIONS
  task automatic run_positions();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    longint gap [2];
    int widest;
    int checked;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(480, 32, '{0, 1, 58, 59, 116, 117, 118});
    prepare(480, 32, level, frame, threshold, 7);
    setup(480, 32, threshold);
    send_frame(frame);
    wait_quiet(60000);
    check_counters("width 480");
    widest = record_index.size();

    level = tiles_lit(64, 32, '{0, 1, 7, 13, 14});
    prepare(64, 32, level, frame, threshold, 5);
    configure_geometry(64, 32);
    set_threshold(threshold);
    send_frame(frame);
    finish_checks();
    check_counters("positions");

    // record to record, split by the patch's alignment to a row-buffer word
    gap[0] = 0;
    gap[1] = 0;
    for (int k = 1; k < record_index.size(); k++) begin
      candidate_t current;
      if (record_index[k] < 0 || record_index[k - 1] != record_index[k] - 1) continue;
      current = model.candidates[record_index[k]];
      if (current.frame != model.candidates[record_index[k - 1]].frame) continue;
      if (record_cycle[k] - record_cycle[k - 1] > gap[current.tile_column % 2])
        gap[current.tile_column % 2] = record_cycle[k] - record_cycle[k - 1];
    end
    info($sformatf("longest record to record: %0d cycles for x mod 16 = 0, %0d for x mod 16 = 8", gap[0], gap[1]));
    if (gap[0] > CANDIDATE_CYCLES_BOUND || gap[1] > CANDIDATE_CYCLES_BOUND)
      fail("record to record above the candidate bound");

    // negative C3 outputs
    // Only output 3 keeps its C3 weights, with a bias that makes it the
    // largest output below 0. Every other output sits far below -128 and
    // must clamp there.
    for (int k = 144; k < 176; k++)
      for (int o = 0; o < classifier_channels; o++)
        if (o != 3) weights.set_byte_c(k, o, 0);
    for (int o = 0; o < classifier_channels; o++)
      weights.set_half_c(180 + (o >> 4), o % 16,
                         o == 3 ? clamp(s16(weights.classifier_word[180][47:32]) - 70 * (1 << RANDOM_T3), -32768, 32767)
                                : -200 * (1 << RANDOM_T3) - 64 * o);
    staged_valid = 0;
    for (int word = 144; word < 182; word++)
      if (word < 176 || word >= 180) load_word(1, word, weights.classifier_word[word], 0);
    model.load_weights(weights);
    level = tiles_lit(64, 32, '{0, 3, 6, 9, 12});
    prepare(64, 32, level, frame, threshold, 5);
    set_threshold(threshold);
    send_frame(frame);
    frame = make_frame(64, 32, level);
    send_frame(frame);
    finish_checks();
    check_counters("negative outputs");

    // record latency, one tile in every other tile row
    for (int k = 0; k < 2; k++) begin
      int lines;
      lines = k == 0 ? 100 : 96;
      configure_geometry(64, lines);
      level = dark_levels(64, lines);
      light_tile(level, 0, 3 * k);
      light_tile(level, 2, 3 - 2 * k);
      light_tile(level, 4, 2);
      prepare(64, lines, level, frame, threshold, 3);
      set_threshold(threshold);
      send_frame(frame, 0, 0);
    end
    finish_checks();
    check_counters("record latency");
    checked = 0;
    check_record_latency(0, widest, 480, "positions", checked);
    check_record_latency(widest, record_index.size(), 64, "positions", checked);
    info($sformatf("record latency checked on %0d records", checked));
    if (checked < 6) fail($sformatf("stimulus: record latency checked on %0d records, at least 6 expected", checked));
  endtask

  // RESET OF THE ISP PORT
  task automatic run_reset_isp();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    real line_time;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(64, 32, '{1, 6, 12});
    prepare(64, 32, level, frame, threshold, 3);
    setup(64, 32, threshold);
    line_time = 600.0;
    background_reads();
    ready_mode = 1;
    ready_percent = 70;
    send_frame(frame, line_time, 0);

    // reset in an odd line, with the next beat waiting through the release
    frame = make_frame(64, 32, level);
    send_lines(frame, 0, 12, line_time, 0);
    fork
      send_line(frame, 13, 64, 63, 0);
      begin
        repeat (30) @(posedge clk_isp);
        #(rng.range(0, 4999) / 1000.0);
        rst_isp_n = 1'b0;
        isp_abort = 1;
      end
    join
    isp_abort = 0;
    frame = make_frame(64, 32, level);
    isp_valid = 1'b1;
    isp_data = frame.beat(0, 0);
    isp_sof = 1'b1;
    isp_eol = 1'b0;
    #(rng.range(80000, 150000) / 1000.0);
    rst_isp_n = 1'b1;
    send_frame(frame, line_time, 0);

    // reset in an even line, with a beat raised in the first cycle after it
    frame = make_frame(64, 32, level);
    send_lines(frame, 0, 19, line_time, 0);
    fork
      send_line(frame, 20, 64, 63, 0);
      begin
        repeat (10) @(posedge clk_isp);
        #(rng.range(0, 4999) / 1000.0);
        rst_isp_n = 1'b0;
        isp_abort = 1;
      end
    join
    isp_abort = 0;
    isp_valid = 1'b0;
    frame = make_frame(64, 32, level);
    #(120.0);
    rst_isp_n = 1'b1;
    @(posedge clk_isp);

    // the frame is abandoned by the reset itself, before any new isp_sof
    wait_quiet(60000);
    check_counters("after rst_isp_n in a frame");
    send_frame(frame, line_time, 0);

    // Reset between two lines, after a multiple of 16 beats, so that the
    // beat FIFO's pointers are back at their reset values.
    frame = make_frame(64, 32, level);
    send_lines(frame, 0, 3, 0, 0);
    isp_idle(4);
    rst_isp_n = 1'b0;
    #(RESET_MINIMUM);
    rst_isp_n = 1'b1;
    #(ISP_RESUME + 10.0);
    wait_quiet(60000);
    check_counters("after rst_isp_n between lines");
    frame = make_frame(64, 32, level);
    send_frame(frame, line_time, 0);

    // Reset just behind the beat that completes tile row 0 of a 48-line
    // frame, two and a half and three and a half core cycles after the
    // first core edge that follows its transfer. The beat has then crossed,
    // but the row's last words are still on their way to the proposal
    // network. The row was complete before the frame was abandoned, so it is
    // scored.
    configure_geometry(64, 48);
    level = tiles_lit(64, 48, '{1, 6, 12});
    for (int k = 0; k < 2; k++) begin
      real first_edge;
      frame = make_frame(64, 48, level);
      send_lines(frame, 0, 31, 0, 0);
      first_edge = core_start + ($floor(($realtime - core_start) / core_period) + 1.0) * core_period;
      #(first_edge + (2.5 + k) * core_period - INPUT_DELAY - $realtime);
      rst_isp_n = 1'b0;
      #(RESET_MINIMUM);
      rst_isp_n = 1'b1;
      #(ISP_RESUME + 10.0);
      wait_quiet(60000);
      check_counters($sformatf("after rst_isp_n behind tile row 0, %0d.5 cycles", 2 + k));
    end
    stop_background();
    finish_checks();
    check_counters("reset_isp");
    if (model.frames_abandoned != 5) fail("stimulus: five abandoned frames expected");
  endtask

  // RESET OF THE REGISTER PORT
  task automatic run_reset_reg();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    bit [31:0] data;
    bit traffic_on;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(64, 32, '{1, 6, 12});
    prepare(64, 32, level, frame, threshold, 3);
    setup(64, 32, threshold);
    ready_mode = 1;
    ready_percent = 60;
    traffic_on = 1;
    fork
      begin
        send_frame(frame, 600.0, 0);
        for (int k = 0; k < 3; k++) begin
          foehn_frame next;
          next = make_frame(64, 32, level);
          send_frame(next, 600.0, 0);
        end
        traffic_on = 0;
      end
    join_none

    // read cut after two cycles, a new read raised as the reset ends
    wait_core(5000);
    cut_access(1, 0, ADDR_FRAMES_DONE, 0, 2, rng.range(0, 9000) / 1000.0, rng.range(80, 150));
    access_across_release(1, 0, ADDR_ID, 0, 0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after rst_reg_n", data));
    expect_configuration("after rst_reg_n", 64, 32, threshold, 2'b11);

    // weight commit cut in flight, then committed again unchanged
    wait_core(3000);
    for (int part = 0; part < 7; part++) reg_write_word(12'h800 + 8 * 40 + part, weights.classifier_word[40][32*part +: 32]);
    cut_access(1, 1, 12'h800 + 8 * 40 + 7, weights.classifier_word[40][255:224], 3, rng.range(0, 9000) / 1000.0, 100.0);
    access_across_release(1, 0, ADDR_STATUS, 0, 0, data);
    staged_valid = 0;
    load_word(1, 40, weights.classifier_word[40], 1);

    // configuration write cut in flight, with the value it already holds
    wait_core(3000);
    cut_access(1, 1, ADDR_PROPOSAL_CONFIG, proposal_config(threshold), 1, rng.range(0, 9000) / 1000.0, 90.0);
    access_across_release(1, 1, ADDR_CLASSIFIER_CONFIG, classifier_config(), 0, data);
    expect_configuration("after a cut write", 64, 32, threshold, 2'b11);

    // a request held through the reset is taken after it
    wait_core(3000);
    host_hold = 1;
    fork
      begin
        bit acked;
        reg_access(0, ADDR_FRAMES_DONE, 0, data, acked, ACCESS_BOUND);
      end
      begin
        repeat (3) @(posedge clk_reg);
        #(rng.range(0, 9000) / 1000.0);
        rst_reg_n = 1'b0;
        host_abort = 1;
      end
    join
    host_abort = 0;
    host_hold = 0;
    reg_addr = ADDR_ID;
    #(100.0);
    access_across_release(1, 0, ADDR_ID, 0, 1, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h for a request held through rst_reg_n", data));

    while (traffic_on) wait_core(1000);
    finish_checks();
    check_counters("reset_reg");
    expect_configuration("at the end", 64, 32, threshold, 2'b11);
  endtask

  // RESET OF THE CORE
  task automatic run_reset_core();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    bit [31:0] data;
    power_up(100.0);
    standard_weights();
    level = tiles_lit(64, 32, '{1, 6, 12});
    prepare(64, 32, level, frame, threshold, 3);
    setup(64, 32, threshold);
    background_reads();
    ready_mode = 1;
    ready_percent = 50;
    send_frame(frame, 600.0, 0);

    // reset with a record stalled, a beat stream and register reads in flight
    frame = make_frame(64, 32, level);
    fork
      send_frame(frame, 600.0, 0);
      begin
        ready_mode = 2;
        wait_det_valid(100000);
        repeat (rng.range(0, 20)) @(posedge clk_core);
        #(rng.range(0, 900) / 1000.0);
        rst_core_n = 1'b0;
        isp_abort = 1;
        host_abort = 1;
      end
    join
    stop_background();
    host_abort = 0;
    isp_abort = 0;
    ready_mode = 0;
    reg_req = 1'b0;
    isp_valid = 1'b1;
    isp_data = frame.beat(10, 3);
    isp_sof = 1'b0;
    isp_eol = 1'b0;
    #(rng.range(80000, 150000) / 1000.0);
    fork
      access_across_release(2, 0, ADDR_ID, 0, 0, data);
      isp_beat(frame.beat(10, 3), 0, 0);
    join
    isp_valid = 1'b0;
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after rst_core_n", data));
    expect_core_reset_state("after rst_core_n");

    // The staging register was cleared by the reset, so a commit of part 7
    // alone writes zero C3 weights for outputs 0 to 27 of this input.
    reg_write_word(12'h800 + 8 * 150 + 7, weights.classifier_word[150][255:224]);
    weights.classifier_word[150][223:0] = '0;
    model.load_weights(weights);

    // weights survive the reset
    setup(64, 32, threshold);
    frame = make_frame(64, 32, level);
    send_frame(frame);
    wait_quiet(60000);
    check_counters("after rst_core_n");

    // reset with a weight commit in flight
    for (int part = 0; part < 7; part++) reg_write_word(12'h400 + 8 * 3 + part, weights.proposal_word[3][32*part +: 32]);
    cut_access(2, 1, 12'h400 + 8 * 3 + 7, weights.proposal_word[3][255:224], 4, rng.range(0, 9000) / 1000.0, 100.0);
    access_across_release(2, 0, ADDR_ID, 0, 0, data);
    expect_core_reset_state("after a cut commit");
    staged_valid = 0;
    load_word(0, 3, weights.proposal_word[3], 1);
    setup(64, 32, threshold);
    frame = make_frame(64, 32, level);
    send_frame(frame);
    finish_checks();
    check_counters("reset_core");
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic run_resets();
    foehn_frame frame;
    foehn_levels level;
    int threshold;
    bit [31:0] data;
    int latency;
    power_up(RESET_MINIMUM);
    standard_weights();
    level = tiles_lit(64, 32, '{1, 6, 12});
    prepare(64, 32, level, frame, threshold, 3);
    setup(64, 32, threshold);

    // random start state
    ready_mode = 1;
    ready_percent = rng.range(20, 90);
    send_lines(frame, 0, rng.range(31, 31 + 31), 0, 0);
    frame = make_frame(64, 32, level);
    for (int k = 0; k < rng.range(0, 3); k++) reg_write_word(ADDR_CLASSIFIER_CONFIG, classifier_config());
    model_loose = 1;

    // register crossing cut at every clk_reg cycle of an access
    reg_read_word(ADDR_ID, data);
    latency = host_cycles;
    info($sformatf("read latency %0d clk_reg cycles", latency));
    for (int which = 1; which <= 3; which++)
      for (int edge_index = 0; edge_index <= latency; edge_index++) begin
        cut_access(which, 0, ADDR_ID, 0, edge_index, rng.range(0, 9999) / 1000.0, RESET_MINIMUM);
        access_across_release(which, 0, ADDR_ID, 0, 0, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %h after a cut read", data));
      end

    // weight commit cut at every cycle
    info("weight commits cut by resets");
    for (int which = 1; which <= 3; which++)
      for (int edge_index = 0; edge_index <= latency + 2; edge_index += 2) begin
        staged_valid = 0;
        load_word(1, 100, weights.classifier_word[100], 1);
        cut_access(which, 1, 12'h800 + 8 * 100 + 7, weights.classifier_word[100][255:224], edge_index,
                   rng.range(0, 9999) / 1000.0, RESET_MINIMUM);
        access_across_release(which, 0, ADDR_ID, 0, 0, data);
      end
    staged_valid = 0;
    load_word(1, 100, weights.classifier_word[100], 1);

    // beat crossing cut at every clk_isp cycle after the last beat
    info("beats cut by resets");
    for (int which = 0; which <= 2; which++)
      for (int edge_index = 0; edge_index < 8; edge_index++) begin
        send_line(frame, 0, rng.range(2, 12), -1, 1);
        isp_valid = 1'b0;
        repeat (edge_index) @(posedge clk_isp);
        #(rng.range(0, 4999) / 1000.0);
        if (which != 1) rst_isp_n = 1'b0;
        if (which != 0) rst_core_n = 1'b0;
        isp_valid = 1'b1;
        isp_data = frame.beat(1, 0);
        isp_sof = 1'b1;
        #(RESET_MINIMUM);
        rst_isp_n = 1'b1;
        rst_core_n = 1'b1;
        isp_beat(frame.beat(1, 0), 1, 0);
        isp_valid = 1'b0;
      end

    // record cut at the port by rst_core_n
    info("records cut by rst_core_n");
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      isp_idle(2);
      #(RESET_MINIMUM);
      setup(64, 32, threshold);
      model_loose = 0;
      ready_mode = 2;
      frame = make_frame(64, 32, level);
      send_frame(frame, 0, 0);
      wait_det_valid(100000);
      repeat (edge_index) @(posedge clk_core);
      #(rng.range(0, 900) / 1000.0);
      rst_core_n = 1'b0;
      #(RESET_MINIMUM);
      rst_core_n = 1'b1;
      ready_mode = 1;
      #(ISP_RESUME);
    end

    // In test mode the reset reaches the port gating directly, so the
    // record must vanish before the next clk_core edge.
    info("record cut by rst_core_n in test mode");
    isp_idle(2);
    #(RESET_MINIMUM);
    setup(64, 32, threshold);
    ready_mode = 2;
    frame = make_frame(64, 32, level);
    send_frame(frame, 0, 0);
    wait_det_valid(100000);
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    #(0.05);
    rst_core_n = 1'b0;
    #(0.5);
    if (det_valid !== 1'b0) fail("det_valid still high 0.4 ns after rst_core_n fell in test mode");
    if (isp_ready !== 1'b0) fail("isp_ready still high 0.4 ns after rst_core_n fell in test mode");
    #(RESET_MINIMUM);
    rst_core_n = 1'b1;
    #(ISP_RESUME);
    expect_core_reset_state("after rst_core_n in test mode");
    isp_idle(2);
    rst_isp_n = 1'b0;
    #(0.5);
    if (isp_ready !== 1'b0) fail("isp_ready still high 0.4 ns after rst_isp_n fell in test mode");
    #(RESET_MINIMUM);
    rst_isp_n = 1'b1;
    #(ISP_RESUME);
    scan_mode = 1'b0;
    #(RESET_MINIMUM);
    ready_mode = 1;

    // resets alone and overlapping, in random order
    info("resets alone and overlapping");
    for (int episode = 0; episode < 16; episode++) begin
      real start [3];
      real length [3];
      bit chosen [3];
      real finish;
      model_loose = 1;
      foreach (chosen[k]) begin
        chosen[k] = rng.chance(50);
        start[k] = rng.range(0, 60000) / 1000.0;
        length[k] = RESET_MINIMUM + (rng.chance(50) ? 0.0 : rng.range(0, 40000) / 1000.0);
      end
      if (!chosen[0] && !chosen[1] && !chosen[2]) chosen[rng.range(0, 2)] = 1;
      fork
        send_line(frame, 0, rng.range(4, 40), -1, 1);
        begin
          fork
            if (chosen[0]) begin #(start[0]); rst_isp_n = 1'b0; #(length[0]); rst_isp_n = 1'b1; end
            if (chosen[1]) begin #(start[1]); rst_reg_n = 1'b0; #(length[1]); rst_reg_n = 1'b1; end
            if (chosen[2]) begin #(start[2]); rst_core_n = 1'b0; #(length[2]); rst_core_n = 1'b1; end
          join
          isp_abort = 1;
        end
      join
      isp_abort = 0;
      isp_valid = 1'b0;
      #(ISP_RESUME + 10.0);
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after overlapping resets");
    end

    // all together at the minimum length, then a checked frame
    info("all resets together");
    rst_isp_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_core_n = 1'b0;
    #(RESET_MINIMUM);
    rst_isp_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    #(ISP_RESUME + 10.0);
    expect_core_reset_state("after all resets");
    setup(64, 32, threshold);
    ready_mode = 0;
    frame = make_frame(64, 32, level);
    send_frame(frame);
    finish_checks();
    check_counters("resets");
  endtask
