// Sixteen-lane INT8 proposal network that scores the tiles of the quarter-resolution frame.
module proposal_net (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // quarter step from downscale
  input  logic         quarter_valid,
  input  logic [5:0]   quarter_word,
  input  logic         quarter_last,
  input  logic [63:0]  quarter_data,
  input  logic         quarter_abort,
  input  logic [9:0]   quarter_row,
  input  logic [5:0]   quarter_seq,
  input  logic [7:0]   quarter_frame,
  input  logic [8:0]   quarter_beats,
  input  logic [6:0]   quarter_block_rows,

  // configuration
  input  logic         proposal_enable,
  input  logic [4:0]   shift1,
  input  logic [4:0]   shift2,
  input  logic [7:0]   threshold,

  // weight commit
  input  logic         pweight_req,
  input  logic [5:0]   pweight_addr,
  input  logic [255:0] pweight_data,
  output logic         pweight_ack,

  // passing tiles
  output logic         tile_valid,
  output logic [6:0]   tile_column,
  output logic [7:0]   tile_row,
  output logic [5:0]   tile_top,
  output logic [7:0]   tile_frame
);

  localparam int LANES = 16;
  localparam int STAGES = 10;             // lane operation pipeline

  // LINE BUFFER LAYOUT
  // feature[0] holds a ring of three quarter rows at 0, 30 and 60, the u row
  // of the quarter step at 90 and the block sums of channels 0 to 7 at 120.
  // feature[1] holds the sums of channels 8 to 15 at 0 and the pooled block
  // row above at 128.
  localparam logic [7:0] UNPACK_BASE = 8'd90;
  localparam logic [7:0] SUMS_BASE = 8'd120;
  localparam logic [7:0] POOLED_BASE = 8'd128;

  // lane operations
  localparam logic [1:0] OP_TAP = 2'd0;
  localparam logic [1:0] OP_SCORE = 2'd1;
  localparam logic [1:0] OP_BIAS1 = 2'd2;
  localparam logic [1:0] OP_BIAS2 = 2'd3;

  // read destinations
  localparam logic [2:0] TO_WINDOW0 = 3'd0;
  localparam logic [2:0] TO_UNPACK = 3'd3;
  localparam logic [2:0] TO_SUMS = 3'd4;
  localparam logic [2:0] TO_POOLED = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [3:0] index;        // tap, or step of a score
    logic       block_start;  // pixel is the first of its block
    logic       block_end;    // pixel is the last of its block
    logic [6:0] block;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] destination;
  } read_tag_t;

  typedef struct packed {
    logic        abandon;
    logic [9:0]  row;
    logic        last;
    logic [5:0]  word;
    logic [63:0] data;
  } quarter_entry_t;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PRELOAD,
    PRIME,
    BOUNDARY,
    TAPS,
    SCORE
  } sequencer_t;

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: return 8'd0;
      2'd1: return 8'd30;
      default: return 8'd60;
    endcase
  endfunction

  function automatic logic [5:0] weight_word_address(input logic [1:0] kind, input logic [3:0] index);
    case (kind)
      OP_TAP: return {2'd0, index};
      OP_SCORE: return 6'd10 + {4'd0, index[0], !index[1]};
      OP_BIAS1: return 6'd9;
      default: return 6'd14;
    endcase
  endfunction

  function automatic logic [7:0] clamp_feature(input logic signed [19:0] value, input logic [4:0] shift);
    logic signed [19:0] shifted;
    shifted = value >>> shift;
    if (shifted < 20'sd0) begin
      return 8'd0;
    end else if (shifted > 20'sd255) begin
      return 8'd255;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [7:0] clamp_score(input logic signed [22:0] value, input logic [4:0] shift);
    logic signed [22:0] shifted;
    shifted = value >>> shift;
    if (shifted < -23'sd128) begin
      return 8'h80;
    end else if (shifted > 23'sd127) begin
      return 8'h7f;
    end
    return shifted[7:0];
  endfunction

  // 3:2 compression, carry word first
  function automatic logic [45:0] carry_save(input logic [22:0] first, input logic [22:0] second, input logic [22:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Radix-4 Booth rows of the signed weight times the unsigned pixel, reduced
  // to a carry and a sum word whose total is the product modulo 2^17
  function automatic logic [33:0] booth_product(input logic [7:0] weight, input logic [7:0] pixel);
    logic [8:0]  padded;
    logic [2:0]  triple;
    logic [8:0]  magnitude;
    logic [16:0] rows [5];
    logic [16:0] sum_first;
    logic [16:0] carry_first;
    logic [16:0] sum_second;
    logic [16:0] carry_second;
    padded = {weight, 1'b0};
    rows[4] = '0;
    for (int digit = 0; digit < 4; digit++) begin
      triple = padded[2 * digit +: 3];
      case (triple)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {1'b0, pixel};
        3'b011, 3'b100: magnitude = {pixel, 1'b0};
        default: magnitude = '0;
      endcase
      rows[digit] = (17'(magnitude) ^ {17{triple[2]}}) << (2 * digit);
      rows[4][2 * digit] = triple[2];
    end
    sum_first = rows[0] ^ rows[1] ^ rows[2];
    carry_first = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_second = rows[3] ^ rows[4] ^ sum_first;
    carry_second = ((rows[3] & rows[4]) | (rows[3] & sum_first) | (rows[4] & sum_first)) << 1;
    return {((sum_second & carry_second) | (sum_second & carry_first) | (carry_second & carry_first)) << 1,
            sum_second ^ carry_second ^ carry_first};
  endfunction

  // shared state
  logic         datapath_clk;
  sequencer_t   sequencer;
  operation_t [STAGES-1:0] operation;
  logic         pipe_busy;               // operations in the lane pipeline
  logic         pass_busy;               // or pixels and blocks still being finished
  logic         pass_start;
  logic         pass_abort;
  logic [1:0]   pass_row_in_block;
  logic         pass_scoring;
  logic [2:0]   pass_rows_valid;
  logic [8:0]   pass_width;
  logic [1:0]   pass_slot [3];
  logic         issue_window;
  logic [1:0]   issue_window_row;
  logic [7:0]   issue_window_address;
  logic         shift_now;
  logic [8:0]   fetch_column;
  logic         requant_busy;
  logic [2:0]   requant_step;
  logic         requant_block_start;
  logic         requant_block_end;
  logic [6:0]   requant_block;
  logic         pixel_done;              // every feature of a pixel is ready
  logic         block_done;              // a block's sums are complete
  logic         block_write;
  logic [6:0]   event_block;

  // QUARTER INPUT QUEUE
  // Completed words can come back to back after a write waited in the row
  // buffer, so up to four are held while the line buffer port is busy. The
  // queue shifts towards entry 0, so the head is a register: the vertical
  // average reads it without a read multiplexer over the four entries.
  quarter_entry_t [3:0] queue_storage;
  quarter_entry_t head;
  quarter_entry_t queue_entry_in;
  logic [2:0]     queue_count;
  logic           queue_push;
  logic           queue_pop;
  logic           head_present;

  assign queue_push = quarter_valid | quarter_abort;
  assign queue_entry_in = {quarter_abort, quarter_row, quarter_last, quarter_word, quarter_data};
  assign head = queue_storage[0];
  assign head_present = (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (queue_pop) begin
        if (queue_push & (queue_count == 3'(entry + 1))) begin
          queue_storage[entry] <= queue_entry_in;
        end else if (entry < 3) begin
          queue_storage[entry] <= queue_storage[(entry < 3) ? entry + 1 : entry];
        end
      end else if (queue_push & (queue_count == 3'(entry))) begin
        queue_storage[entry] <= queue_entry_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !queue_push || (queue_count != 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n) !(quarter_valid & quarter_abort));

  // The context of an odd half-resolution row is taken with its first word.
  // The next one comes at least a line later.
  logic [5:0]  context_seq;
  logic [7:0]  context_frame;
  logic [8:0]  context_beats;
  logic [6:0]  context_block_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_seq <= '0;
      context_frame <= '0;
      context_beats <= '0;
      context_block_rows <= '0;
    end else if (quarter_valid & quarter_row[0] & (quarter_word == 6'd0)) begin
      context_seq <= quarter_seq;
      context_frame <= quarter_frame;
      context_beats <= quarter_beats;
      context_block_rows <= quarter_block_rows;
    end
  end

  // QUARTER STEP
  // Even half-resolution rows leave their pair averages u in the line buffer,
  // and odd rows read them back to complete a quarter-resolution row.
  logic [127:0] assembly;
  logic [127:0] unpack;
  logic         unpack_valid;
  logic [4:0]   unpack_index;
  logic         quarter_request;
  logic         quarter_request_write;
  logic [7:0]   quarter_request_address;
  logic         quarter_waiting;
  logic         quarter_grant;
  logic         fill_active;
  logic         fill_complete;
  logic [8:0]   fill_row;
  logic [1:0]   fill_slot;
  logic [1:0]   last_slot;
  logic [1:0]   next_slot;
  logic [5:0]   fill_words;
  logic         fill_word_pending;
  logic         fill_last_pending;
  logic         pass_wanted;
  logic         head_odd;
  logic         head_half;
  logic [4:0]   head_pair;
  logic         head_needs_read;
  logic         head_closes_word;
  logic         head_taken;
  logic [63:0]  head_average;
  read_tag_t [1:0] feature0_tag;           // reads of feature[0] on their way
  read_tag_t [1:0] feature1_tag;
  logic [127:0] feature_read_data [2];

  assign head_odd = head.row[0];
  assign head_half = head.word[0];
  assign head_pair = head.word[5:1];
  assign head_needs_read = head_odd & !(unpack_valid & (unpack_index == head_pair));
  assign head_closes_word = head_half | head.last;
  assign head_taken = head_present & !quarter_request & !quarter_waiting;
  assign queue_pop = head_taken & (head.abandon | !head_needs_read);
  assign pass_abort = queue_pop & head.abandon & fill_active & !fill_complete;
  assign next_slot = (last_slot == 2'd2) ? 2'd0 : last_slot + 2'd1;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : vertical
    assign head_average[8 * byte_index +: 8] = 8'(({1'b0, unpack[64 * head_half + 8 * byte_index +: 8]} + {1'b0, head.data[8 * byte_index +: 8]} + 9'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    // Each half is written with a constant index, for the same reason as the
    // slices in downscale.
    for (int half = 0; half < 2; half++) begin
      if (queue_pop & !head.abandon & (head_half == 1'(half))) begin
        assembly[64 * half +: 64] <= head_odd ? head_average : head.data;
      end
    end
    if (feature0_tag[1].valid & (feature0_tag[1].destination == TO_UNPACK)) begin
      unpack <= feature_read_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      unpack_index <= '0;
      quarter_request <= 1'b0;
      quarter_request_write <= 1'b0;
      quarter_request_address <= '0;
      quarter_waiting <= 1'b0;
      fill_active <= 1'b0;
      fill_complete <= 1'b0;
      fill_row <= '0;
      fill_slot <= '0;
      last_slot <= '0;
      fill_words <= '0;
      fill_word_pending <= 1'b0;
      fill_last_pending <= 1'b0;
      pass_wanted <= 1'b0;
    end else begin
      if (feature0_tag[1].valid & (feature0_tag[1].destination == TO_UNPACK)) begin
        quarter_waiting <= 1'b0;
        unpack_valid <= 1'b1;
      end

      if (quarter_grant) begin
        quarter_request <= 1'b0;
        if (!quarter_request_write) begin
          quarter_waiting <= 1'b1;
        end else if (fill_word_pending) begin
          fill_words <= fill_words + 6'd1;
          if (fill_last_pending) begin
            fill_complete <= 1'b1;
            last_slot <= fill_slot;
          end
        end
      end

      if (head_taken) begin
        if (head.abandon) begin
          // a row that was still being filled is lost, a complete one stays
          if (!fill_complete) begin
            fill_active <= 1'b0;
            pass_wanted <= 1'b0;
          end
        end else if (!head_odd) begin
          unpack_valid <= 1'b0;
          if (head_closes_word) begin
            quarter_request <= 1'b1;
            quarter_request_write <= 1'b1;
            quarter_request_address <= UNPACK_BASE + {3'd0, head_pair};
            fill_word_pending <= 1'b0;
          end
        end else if (head_needs_read) begin
          quarter_request <= 1'b1;
          quarter_request_write <= 1'b0;
          quarter_request_address <= UNPACK_BASE + {3'd0, head_pair};
          unpack_index <= head_pair;
        end else begin
          if (head.word == 6'd0) begin
            fill_active <= 1'b1;
            fill_complete <= 1'b0;
            fill_row <= head.row[9:1];
            fill_slot <= next_slot;
            fill_words <= '0;
            pass_wanted <= (head.row[9:3] < context_block_rows);
          end
          if (head_closes_word) begin
            quarter_request <= 1'b1;
            quarter_request_write <= 1'b1;
            quarter_request_address <= slot_base(fill_slot) + {3'd0, head_pair};
            fill_word_pending <= 1'b1;
            fill_last_pending <= head.last;
          end
        end
      end

      if (pass_start) begin
        pass_wanted <= 1'b0;
      end
    end
  end

  // FEATURE MEMORY PORTS
  // The pass's own accesses come at fixed distances from its taps and never
  // meet, and the quarter step takes any cycle of feature[0] that they leave.
  logic                   feature_enable [2];
  logic                   feature_write [2];
  logic [7:0]             feature_address [2];
  logic [127:0]           feature_write_data [2];
  logic                   feature0_from_sums;
  logic                   sums_read_now;
  logic                   pooled_read_now;
  logic                   sums_write_now;
  logic                   pooled_write_now;
  logic                   feature0_pass_access;
  logic [12*LANES-1:0]    block_total;        // twelve bits a channel
  logic [8*LANES-1:0]     pooled;

  // The sums of the rows above are read for a block's first pixel while its
  // features are made. The new sums, or the pooled block on a block row's
  // last row, are written after its last pixel. The read step is set so that
  // these accesses fall between the window reads of the following pixels.
  assign sums_read_now = requant_busy & (requant_step == 3'd2) & requant_block_start & (pass_row_in_block != 2'd0);
  assign pooled_read_now = pixel_done & requant_block_end & pass_scoring;
  assign sums_write_now = block_write & (pass_row_in_block != 2'd3);
  assign pooled_write_now = block_write & (pass_row_in_block == 2'd3);
  assign feature0_pass_access = sums_read_now | sums_write_now | issue_window;
  assign quarter_grant = quarter_request & !feature0_pass_access;

  assert property (@(posedge clk) disable iff (!rst_n) !(sums_read_now & (sums_write_now | issue_window)) && !(sums_write_now & issue_window));
  assert property (@(posedge clk) disable iff (!rst_n) !(sums_read_now & (pooled_read_now | block_write)) && !(pooled_read_now & block_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        feature_enable[index] <= 1'b0;
        feature_write[index] <= 1'b0;
        feature_address[index] <= '0;
        feature0_tag[index] <= '0;
        feature1_tag[index] <= '0;
      end
      feature0_from_sums <= 1'b0;
    end else begin
      feature_enable[0] <= feature0_pass_access | quarter_grant;
      feature_write[0] <= sums_write_now | (quarter_grant & quarter_request_write);
      feature0_from_sums <= sums_write_now;
      feature0_tag[0].valid <= sums_read_now | issue_window | (quarter_grant & !quarter_request_write);
      feature0_tag[1] <= feature0_tag[0];
      if (sums_read_now) begin
        feature_address[0] <= SUMS_BASE + {1'b0, requant_block};
        feature0_tag[0].destination <= TO_SUMS;
      end else if (sums_write_now) begin
        feature_address[0] <= SUMS_BASE + {1'b0, event_block};
      end else if (issue_window) begin
        feature_address[0] <= issue_window_address;
        feature0_tag[0].destination <= TO_WINDOW0 + {1'b0, issue_window_row};
      end else if (quarter_grant) begin
        feature_address[0] <= quarter_request_address;
        feature0_tag[0].destination <= TO_UNPACK;
      end

      feature_enable[1] <= sums_read_now | pooled_read_now | sums_write_now | pooled_write_now;
      feature_write[1] <= sums_write_now | pooled_write_now;
      feature1_tag[0].valid <= sums_read_now | pooled_read_now;
      feature1_tag[1] <= feature1_tag[0];
      if (sums_read_now) begin
        feature_address[1] <= {1'b0, requant_block};
        feature1_tag[0].destination <= TO_SUMS;
      end else if (pooled_read_now) begin
        feature_address[1] <= POOLED_BASE + {1'b0, requant_block};
        feature1_tag[0].destination <= TO_POOLED;
      end else if (sums_write_now | pooled_write_now) begin
        feature_address[1] <= (pooled_write_now ? POOLED_BASE : 8'd0) + {1'b0, event_block};
      end
    end
  end

  // write data comes from registers through one mux
  assign feature_write_data[0] = feature0_from_sums ? {32'd0, block_total[95:0]} : assembly;
  assign feature_write_data[1] = (pass_row_in_block == 2'd3) ? pooled : {32'd0, block_total[191:96]};

  for (genvar index = 0; index < 2; index++) begin : feature
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (feature_enable[index]),
      .write      (feature_write[index]),
      .address    (feature_address[index]),
      .write_data (feature_write_data[index]),
      .read_data  (feature_read_data[index])
    );
  end

  // PASS SEQUENCER
  // A pass runs layer 1 over one quarter-resolution row, nine taps a pixel,
  // and on the last row of a block row scores each tile once its right-hand
  // block is pooled. A commit takes the weight port at the next boundary.
  logic [3:0]   step;
  logic [8:0]   column;
  logic [6:0]   pass_tiles;
  logic [7:0]   pass_frame;
  logic [5:0]   pass_top;
  logic [7:0]   pass_tile_row;
  logic         pass_complete;
  logic         score_ready;
  logic [6:0]   score_block;
  logic         commit_busy;
  logic         commit_wanted;
  logic         issue_commit;
  operation_t   issue;
  logic         emit_busy;
  logic [8:0]   next_column;
  logic [8:0]   next_fetch;
  logic         window_due;              // a window word is read during these taps
  logic [4:0]   window_index;
  logic [7:0]   window_address [3];
  logic [7:0]   window_base [3];
  logic         columns_done;
  logic         pixel_ready;
  logic         block_start_now;
  logic         block_end_now;

  assign commit_wanted = pweight_req & !commit_busy;
  // An abandon that pops in the cycle a pass would start on the row being
  // filled drops that row, so the pass must not start.
  assign pass_start = (sequencer == IDLE) & !commit_wanted & pass_wanted & fill_active & ((fill_words != 6'd0) | fill_complete) & !pass_busy & !emit_busy & !pass_abort;

  // The word holding column + 2 is read during the taps of column. Its
  // flags and addresses are set up when the column advances.
  assign next_column = column + 9'd1;
  assign next_fetch = column + 9'd3;
  assign pixel_ready = !window_due | pass_complete | (fill_words > {1'b0, window_index});
  assign block_start_now = (column[1:0] == 2'd0);
  assign block_end_now = (column[1:0] == 2'd3);

  always_comb begin
    issue = '0;
    issue_commit = 1'b0;
    issue_window = 1'b0;
    issue_window_row = '0;
    issue_window_address = '0;
    shift_now = 1'b0;
    case (sequencer)
      IDLE: begin
        issue_commit = commit_wanted;
      end
      LOAD: begin
        issue.valid = 1'b1;
        issue.kind = (step == 4'd0) ? OP_BIAS1 : OP_BIAS2;
      end
      PRELOAD: begin
        issue_window = 1'b1;
        issue_window_row = step[1:0];
        issue_window_address = slot_base(pass_slot[step[1:0]]);
      end
      PRIME: begin
        issue_commit = commit_wanted;
        shift_now = (step == 4'd2);
      end
      BOUNDARY: begin
        if (commit_wanted) begin
          issue_commit = 1'b1;
        end else if (score_ready) begin
          issue.valid = 1'b1;
          issue.kind = OP_SCORE;
          issue.block = score_block;
        end else if (!columns_done & pixel_ready) begin
          issue.valid = 1'b1;
          issue.kind = OP_TAP;
          issue.block_start = block_start_now;
          issue.block_end = block_end_now;
          issue.block = column[8:2];
          shift_now = 1'b1;
          issue_window = window_due;
          issue_window_address = window_address[0];
        end
      end
      TAPS: begin
        issue.valid = 1'b1;
        issue.kind = OP_TAP;
        issue.index = step;
        issue.block_start = block_start_now;
        issue.block_end = block_end_now;
        issue.block = column[8:2];
        issue_window = window_due & (step < 4'd3);
        issue_window_row = step[1:0];
        issue_window_address = window_address[step[1:0]];
      end
      SCORE: begin
        issue.valid = 1'b1;
        issue.kind = OP_SCORE;
        issue.index = step;
        issue.block = score_block;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer <= IDLE;
      step <= '0;
      column <= '0;
      fetch_column <= '0;
      pass_row_in_block <= '0;
      pass_width <= '0;
      pass_tiles <= '0;
      pass_frame <= '0;
      pass_top <= '0;
      pass_tile_row <= '0;
      for (int row = 0; row < 3; row++) begin
        pass_slot[row] <= '0;
        window_address[row] <= '0;
        window_base[row] <= '0;
      end
      pass_rows_valid <= '0;
      pass_scoring <= 1'b0;
      pass_complete <= 1'b0;
      window_due <= 1'b0;
      window_index <= '0;
      columns_done <= 1'b0;
    end else begin
      // while its row is incomplete, the pass row is the row being filled
      if (fill_complete) begin
        pass_complete <= 1'b1;
      end

      case (sequencer)
        IDLE: begin
          if (pass_start) begin
            sequencer <= LOAD;
            step <= '0;
            column <= '0;
            fetch_column <= '0;
            pass_row_in_block <= fill_row[1:0];
            pass_width <= context_beats;
            pass_tiles <= context_beats[8:2] - 7'd1;
            pass_frame <= context_frame;
            pass_top <= (context_seq < 6'd15) ? context_seq + 6'd33 : context_seq - 6'd15;
            pass_tile_row <= {1'b0, fill_row[8:2]} - 8'd1;
            pass_slot[0] <= fill_slot;
            pass_slot[1] <= (fill_slot == 2'd0) ? 2'd2 : fill_slot - 2'd1;
            pass_slot[2] <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
            pass_rows_valid <= {fill_row >= 9'd2, fill_row >= 9'd1, 1'b1};
            pass_scoring <= (fill_row[1:0] == 2'd3) & (fill_row[8:2] != 7'd0);
            pass_complete <= fill_complete;
            window_due <= 1'b0;
            window_index <= '0;
            columns_done <= 1'b0;
          end
        end
        LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd1) begin
            sequencer <= PRELOAD;
            step <= '0;
          end
        end
        PRELOAD: begin
          step <= step + 4'd1;
          for (int row = 0; row < 3; row++) begin
            window_base[row] <= slot_base(pass_slot[row]);
          end
          if (step == 4'd2) begin
            sequencer <= PRIME;
            step <= '0;
          end
        end
        PRIME: begin
          step <= step + 4'd1;
          for (int row = 0; row < 3; row++) begin
            window_address[row] <= window_base[row];
          end
          if (step == 4'd2) begin
            sequencer <= BOUNDARY;
            fetch_column <= 9'd1;
          end
        end
        BOUNDARY: begin
          if (issue.valid) begin
            step <= 4'd1;
            if (issue.kind == OP_SCORE) begin
              sequencer <= SCORE;
            end else begin
              sequencer <= TAPS;
              fetch_column <= fetch_column + 9'd1;
            end
          end else if (!issue_commit & (column == pass_width) & !pass_busy) begin
            sequencer <= IDLE;
          end
        end
        TAPS: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            sequencer <= BOUNDARY;
            column <= next_column;
            columns_done <= (next_column == pass_width);
            window_due <= (next_column[3:0] == 4'd14) & (next_fetch < pass_width);
            window_index <= next_fetch[8:4];
            for (int row = 0; row < 3; row++) begin
              window_address[row] <= window_base[row] + {3'd0, next_fetch[8:4]};
            end
          end
        end
        SCORE: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            sequencer <= BOUNDARY;
          end
        end
        default: begin
          sequencer <= IDLE;
        end
      endcase

      if (pass_abort & !pass_complete) begin
        sequencer <= IDLE;
        pass_complete <= 1'b0;
        pass_scoring <= 1'b0;
      end
    end
  end

  // The ring keeps three quarter rows. A row's words must not be replaced
  // before a pass that still reads them has read them. A pass can start up
  // to a few row times late after a wide frame is followed by a narrow one,
  // and the line rate absorbs that delay within two rows.
  logic [4:0] fill_pair;

  always_ff @(posedge clk) begin
    if (head_taken & head_odd & !head_needs_read & head_closes_word) begin
      fill_pair <= head_pair;
    end
  end

  logic ring_write_to_pass;

  assign ring_write_to_pass = quarter_grant & quarter_request_write & fill_word_pending & (sequencer != IDLE)
                              & (((fill_slot == pass_slot[1]) & pass_rows_valid[1]) | ((fill_slot == pass_slot[2]) & pass_rows_valid[2]));

  assert property (@(posedge clk) disable iff (!rst_n) !ring_write_to_pass || ({1'b0, fill_pair, 4'd0} < {1'b0, column} + 10'd2));

  // LANE OPERATION PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        operation[stage] <= '0;
      end
    end else begin
      operation[0] <= issue;
      for (int stage = 1; stage < STAGES; stage++) begin
        operation[stage] <= operation[stage - 1];
      end
    end
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      pipe_busy = pipe_busy | operation[stage].valid;
    end
  end

  assign pass_busy = pipe_busy | requant_busy | pixel_done | block_done | block_write;

  // WEIGHT MEMORY
  logic         weight_enable;
  logic         weight_write;
  logic [5:0]   weight_address;
  logic [255:0] weight_read_data;
  logic [127:0] weight_word;             // word of the operation in stage 2
  logic [255:0] bias1;
  logic [15:0]  bias2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_enable <= 1'b0;
      weight_write <= 1'b0;
      weight_address <= '0;
      pweight_ack <= 1'b0;
      commit_busy <= 1'b0;
    end else begin
      weight_enable <= issue_commit | issue.valid;
      weight_write <= issue_commit;
      if (issue_commit) begin
        weight_address <= pweight_addr;
      end else if (issue.valid) begin
        weight_address <= weight_word_address(issue.kind, issue.index);
      end
      pweight_ack <= weight_write;
      if (issue_commit) begin
        commit_busy <= 1'b1;
      end else if (!pweight_req) begin
        commit_busy <= 1'b0;
      end
    end
  end

  // The staging register of control_regs holds the commit data until the
  // acknowledge, so it drives the macro directly.
  sram_64x256 weights (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (pweight_data),
    .read_data  (weight_read_data)
  );

  // bias words are kept for the pass, tap and score words used at once
  always_ff @(posedge clk) begin
    if (operation[1].valid & (operation[1].kind == OP_BIAS1)) begin
      bias1 <= weight_read_data;
    end
    if (operation[1].valid & (operation[1].kind == OP_BIAS2)) begin
      bias2 <= weight_read_data[15:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    weight_word <= weight_read_data[127:0];
  end

  // WINDOW
  // Three rows of three pixels around the column, fed from one word of each
  // row. Rows above the frame and columns past its edge read 0.
  logic [127:0] window_word [3];
  logic [7:0]   window [3][3];
  logic [7:0]   pixel_stage1;
  logic [7:0]   tap_pixel;

  always_comb begin
    case (operation[0].index)
      4'd0: tap_pixel = window[0][0];
      4'd1: tap_pixel = window[0][1];
      4'd2: tap_pixel = window[0][2];
      4'd3: tap_pixel = window[1][0];
      4'd4: tap_pixel = window[1][1];
      4'd5: tap_pixel = window[1][2];
      4'd6: tap_pixel = window[2][0];
      4'd7: tap_pixel = window[2][1];
      default: tap_pixel = window[2][2];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (feature0_tag[1].valid & (feature0_tag[1].destination == TO_WINDOW0 + 3'(row))) begin
        window_word[row] <= feature_read_data[0];
      end
    end

    if (pass_start) begin
      for (int row = 0; row < 3; row++) begin
        for (int position = 0; position < 3; position++) begin
          window[row][position] <= '0;
        end
      end
    end else if (shift_now) begin
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= window[row][1];
        window[row][1] <= window[row][2];
        if (pass_rows_valid[row] & (fetch_column < pass_width)) begin
          window[row][2] <= window_word[row][8 * fetch_column[3:0] +: 8];
        end else begin
          window[row][2] <= '0;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    pixel_stage1 <= tap_pixel;
  end

  // LANES
  // Layer 1 keeps one channel in each lane. A score step multiplies each
  // lane's pooled value instead, and the products are summed across lanes.
  // The pipeline registers load in every cycle of the gated clock, since
  // each value is used in the cycle after it is made.
  //   stage 1  operand select
  //   stage 2  Booth rows compressed to carry and sum words
  //   stage 3  product
  //   stage 4  accumulate, or the score tree
  //   stage 5  hold a pixel, or add a score step
  //   stages 6 to 9  resolve, clamp and test the score
  logic [127:0]           pooled_above;
  logic [191:0]           sums_read;
  logic [17*LANES-1:0]    product;
  logic [19:0]            held [LANES];         // accumulators of the last pixel
  logic [7:0]             features [LANES];
  logic                   hold_now;
  logic [7:0]             feature_low;
  logic [7:0]             feature_high;
  logic                   score_multiply;       // stage 1 is a score step
  logic                   score_bottom;         // on the pooled block row below
  logic                   restart;              // stage 4 is a first tap

  assign score_multiply = (operation[1].kind == OP_SCORE);
  assign score_bottom = operation[1].index[0];
  assign restart = (operation[4].index == 4'd0);

  always_ff @(posedge clk) begin
    if (feature0_tag[1].valid & (feature0_tag[1].destination == TO_SUMS)) begin
      sums_read[95:0] <= feature_read_data[0][95:0];
    end
    if (feature1_tag[1].valid & (feature1_tag[1].destination == TO_SUMS)) begin
      sums_read[191:96] <= feature_read_data[1][95:0];
    end
    if (feature1_tag[1].valid & (feature1_tag[1].destination == TO_POOLED)) begin
      pooled_above <= feature_read_data[1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        [7:0]  activation;
    logic        [16:0] partial_sum;
    logic        [16:0] partial_carry;
    logic        [9:0]  product_low;
    logic        [7:0]  product_high;
    logic        [7:0]  product_high_carried;
    logic signed [19:0] product_wide;
    logic signed [19:0] bias_wide;
    logic        [9:0]  base_low;
    logic        [9:0]  base_high;
    logic               base_carry;
    logic        [9:0]  accumulator_low;     // the accumulator is kept in two halves
    logic        [9:0]  accumulator_high;    // with the carry between them held
    logic               accumulator_carry;
    logic        [11:0] block_sum;
    logic        [11:0] block_base;

    assign pooled[8 * lane +: 8] = block_total[12 * lane + 4 +: 8];

    // operand select
    always_ff @(posedge datapath_clk) begin
      if (!score_multiply) begin
        activation <= pixel_stage1;
      end else if (score_bottom) begin
        activation <= pooled[8 * lane +: 8];
      end else begin
        activation <= pooled_above[8 * lane +: 8];
      end
    end

    // multiply
    // The final add selects between two upper halves, one with the low
    // half's carry. The second is written as a subtraction so that synthesis
    // does not build it from the first.
    assign product_low = {1'b0, partial_sum[8:0]} + {1'b0, partial_carry[8:0]};
    assign product_high = partial_sum[16:9] + partial_carry[16:9];
    assign product_high_carried = partial_sum[16:9] - ~partial_carry[16:9];

    always_ff @(posedge datapath_clk) begin
      {partial_carry, partial_sum} <= booth_product(weight_word[8 * lane +: 8], activation);
      product[17 * lane +: 17] <= {product_low[9] ? product_high_carried : product_high, product_low[8:0]};
    end

    // accumulate
    assign product_wide = 20'($signed(product[17 * lane +: 17]));
    assign bias_wide = 20'($signed(bias1[16 * lane +: 16]));
    assign base_low = restart ? bias_wide[9:0] : accumulator_low;
    assign base_high = restart ? bias_wide[19:10] : accumulator_high;
    assign base_carry = !restart & accumulator_carry;

    always_ff @(posedge datapath_clk) begin
      {accumulator_carry, accumulator_low} <= {1'b0, base_low} + {1'b0, product_wide[9:0]};
      accumulator_high <= base_high + product_wide[19:10] + {9'd0, base_carry};
    end

    always_ff @(posedge clk) begin
      if (hold_now) begin
        held[lane] <= {accumulator_high + {9'd0, accumulator_carry}, accumulator_low};
      end
    end

    // a block's sum starts from the rows above, or from 0 on its first row
    assign block_base = (pass_row_in_block == 2'd0) ? 12'd0 : sums_read[12 * lane +: 12];

    always_ff @(posedge clk) begin
      if (pixel_done) begin
        block_sum <= (requant_block_start ? block_base : block_sum) + {4'd0, features[lane]};
      end
      if (block_done) begin
        block_total[12 * lane +: 12] <= block_sum;
      end
    end
  end

  // REQUANTIZE
  // Two shared units turn the held accumulators into features, one pair of
  // lanes a cycle. Eight cycles fit between the last taps of two pixels.
  assign hold_now = operation[5].valid & (operation[5].kind == OP_TAP) & (operation[5].index == 4'd8);
  assign feature_low = clamp_feature(held[{1'b0, requant_step}], shift1);
  assign feature_high = clamp_feature(held[{1'b1, requant_step}], shift1);

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (requant_busy & (requant_step == 3'(pair))) begin
        features[pair] <= feature_low;
        features[pair + 8] <= feature_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requant_busy <= 1'b0;
      requant_step <= '0;
      requant_block_start <= 1'b0;
      requant_block_end <= 1'b0;
      requant_block <= '0;
      pixel_done <= 1'b0;
      block_done <= 1'b0;
      block_write <= 1'b0;
      event_block <= '0;
    end else begin
      pixel_done <= requant_busy & (requant_step == 3'd7);
      block_done <= pixel_done & requant_block_end;
      block_write <= block_done;
      if (hold_now) begin
        requant_busy <= 1'b1;
        requant_step <= '0;
        requant_block_start <= operation[5].block_start;
        requant_block_end <= operation[5].block_end;
        requant_block <= operation[5].block;
      end else if (requant_busy) begin
        requant_step <= requant_step + 3'd1;
        requant_busy <= (requant_step != 3'd7);
      end
      if (pixel_done & requant_block_end) begin
        event_block <= requant_block;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !hold_now || !requant_busy || (requant_step == 3'd7));

  // TILE SCORE
  // Block bx gives the right-hand half of tile bx - 1 in score steps 0 and 1
  // and the left-hand half of tile bx, with B2, in steps 2 and 3. The sums
  // stay as carry and sum words until the score of a tile is complete.
  logic [22:0]        lane_rows [LANES];
  logic [45:0]        tree_level1 [5];
  logic [45:0]        tree_level2 [3];
  logic [45:0]        tree_level3 [2];
  logic [45:0]        tree_level4 [2];
  logic [45:0]        tree_level5;
  logic [45:0]        tree_level6;
  logic [22:0]        tree_sum;
  logic [22:0]        tree_carry;
  logic [22:0]        step_sum;
  logic [22:0]        step_carry;
  logic [45:0]        step_partial;
  logic [45:0]        step_result;
  logic [22:0]        score_sum;
  logic [22:0]        score_carry;
  logic [22:0]        left_sum;
  logic [22:0]        left_carry;
  logic [11:0]        score_low;
  logic               score_low_carry;
  logic [10:0]        score_high;
  logic [22:0]        score_total;
  logic        [7:0]  score_value;
  logic [118:0]       tile_passed;
  logic [6:0]         tiles_scored;

  // sixteen products to two words in six levels
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rows[lane] = 23'($signed(product[17 * lane +: 17]));
    end
    for (int group = 0; group < 5; group++) begin
      tree_level1[group] = carry_save(lane_rows[3 * group], lane_rows[3 * group + 1], lane_rows[3 * group + 2]);
    end
    tree_level2[0] = carry_save(tree_level1[0][22:0], tree_level1[0][45:23], tree_level1[1][22:0]);
    tree_level2[1] = carry_save(tree_level1[1][45:23], tree_level1[2][22:0], tree_level1[2][45:23]);
    tree_level2[2] = carry_save(tree_level1[3][22:0], tree_level1[3][45:23], tree_level1[4][22:0]);
    tree_level3[0] = carry_save(tree_level2[0][22:0], tree_level2[0][45:23], tree_level2[1][22:0]);
    tree_level3[1] = carry_save(tree_level2[1][45:23], tree_level2[2][22:0], tree_level2[2][45:23]);
    tree_level4[0] = carry_save(tree_level3[0][22:0], tree_level3[0][45:23], tree_level3[1][22:0]);
    tree_level4[1] = carry_save(tree_level3[1][45:23], tree_level1[4][45:23], lane_rows[15]);
    tree_level5 = carry_save(tree_level4[0][22:0], tree_level4[0][45:23], tree_level4[1][22:0]);
    tree_level6 = carry_save(tree_level5[22:0], tree_level5[45:23], tree_level4[1][45:23]);
  end

  always_ff @(posedge datapath_clk) begin
    {tree_carry, tree_sum} <= tree_level6;
  end

  // add a step to the running half of a tile
  always_comb begin
    case (operation[5].index[1:0])
      2'd1: begin
        step_sum = score_sum;
        step_carry = score_carry;
      end
      2'd2: begin
        step_sum = 23'($signed(bias2));
        step_carry = '0;
      end
      default: begin
        step_sum = left_sum;
        step_carry = left_carry;
      end
    endcase
    step_partial = carry_save(step_sum, step_carry, tree_sum);
    step_result = carry_save(step_partial[22:0], step_partial[45:23], tree_carry);
  end

  always_ff @(posedge clk) begin
    if (operation[5].valid & (operation[5].kind == OP_SCORE)) begin
      if (!operation[5].index[1]) begin
        {score_carry, score_sum} <= step_result;
      end else begin
        {left_carry, left_sum} <= step_result;
      end
    end

    if (operation[9].valid & (operation[9].kind == OP_SCORE) & (operation[9].index == 4'd1) & (operation[9].block != 7'd0)) begin
      tile_passed[operation[9].block - 7'd1] <= proposal_enable & ($signed(score_value) >= $signed(threshold));
    end
  end

  // resolve in two halves, then requantize
  always_ff @(posedge datapath_clk) begin
    {score_low_carry, score_low} <= {1'b0, score_sum[11:0]} + {1'b0, score_carry[11:0]};
    score_high <= score_sum[22:12] + score_carry[22:12];
    score_total <= {score_high + {10'd0, score_low_carry}, score_low};
    score_value <= clamp_score(score_total, shift2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_ready <= 1'b0;
      score_block <= '0;
      tiles_scored <= '0;
    end else begin
      if (block_done & pass_scoring) begin
        score_ready <= 1'b1;
        score_block <= event_block;
      end else if (pass_start | (issue.valid & (issue.kind == OP_SCORE) & (issue.index == 4'd0))) begin
        score_ready <= 1'b0;
      end

      if (pass_start) begin
        tiles_scored <= '0;
      end else if (operation[9].valid & (operation[9].kind == OP_SCORE) & (operation[9].index == 4'd1)) begin
        tiles_scored <= operation[9].block;
      end
    end
  end

  // TILE OUTPUT
  // Tiles leave in column order, and only once the pass row is complete, so
  // that no tile uses a row of a frame that is abandoned before the row ends.
  logic [6:0] emit_column;

  assign emit_busy = pass_scoring & (emit_column != pass_tiles);
  assign tile_row = pass_tile_row;
  assign tile_top = pass_top;
  assign tile_frame = pass_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_column <= '0;
      tile_valid <= 1'b0;
      tile_column <= '0;
    end else begin
      tile_valid <= 1'b0;
      if (pass_start) begin
        emit_column <= '0;
      end else if (pass_scoring & pass_complete & (emit_column < tiles_scored)) begin
        tile_valid <= tile_passed[emit_column];
        tile_column <= emit_column;
        emit_column <= emit_column + 7'd1;
      end
    end
  end

  // CLOCK GATE
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (pipe_busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

endmodule
