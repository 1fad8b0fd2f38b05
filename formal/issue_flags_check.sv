// Bound into proposal_net. The variant inverts the case match of BOUNDARY
// for the block flags of issue alone: in BOUNDARY they are 0, and in IDLE,
// LOAD, PRELOAD, PRIME and SCORE they take what BOUNDARY would give. The
// flags are read only from the tap of index 8 in stage 5 (hold_now), and that
// tap is issued in TAPS, where the variant keeps the design's flags. A copy of
// the pipeline carries the variant's flags beside operation, and the proof is
// that every tap of index 8 carries the design's flags in it, so none of the
// variant's outputs can differ. With VARIANT_TAPS_MATCH the case match of
// TAPS is inverted instead, a change that reaches the ports, and the proof
// must fail.
module issue_flags_check (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   sequencer,
  input logic         commit_wanted,
  input logic         score_ready,
  input logic         columns_done,
  input logic         pixel_ready,
  input logic         block_start_now,
  input logic         block_end_now,
  input logic [15:0]  issue,
  input logic [159:0] operation
);

  localparam logic [2:0] BOUNDARY = 3'd4;
  localparam logic [2:0] TAPS = 3'd5;

  logic       first = 1'b1;
  logic [1:0] boundary_flags;
  logic [1:0] taps_flags;
  logic [1:0] variant;
  logic [1:0] carried [6];

  function automatic logic last_tap(input logic [15:0] op);
    return op[15] && (op[14:13] == 2'd0) && (op[12:9] == 4'd8);
  endfunction

  assign boundary_flags = (commit_wanted || score_ready || columns_done || !pixel_ready) ? 2'b00
                          : {block_start_now, block_end_now};
  assign taps_flags = {block_start_now, block_end_now};

`ifdef VARIANT_TAPS_MATCH
  assign variant = (sequencer != TAPS) ? ((sequencer == BOUNDARY) ? boundary_flags : 2'b00)
                                       : 2'b00;
`else
  assign variant = (sequencer == TAPS) ? taps_flags
                                       : ((sequencer != BOUNDARY) ? boundary_flags : 2'b00);
`endif

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      for (int stage = 0; stage < 6; stage++) carried[stage] <= 2'b00;
    end else begin
      carried[0] <= variant;
      for (int stage = 1; stage < 6; stage++) carried[stage] <= carried[stage - 1];
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (!last_tap(issue) || (variant == issue[8:7]));
      for (int stage = 0; stage < 6; stage++)
        assert (!last_tap(operation[16*stage +: 16]) || (carried[stage] == operation[16*stage + 7 +: 2]));
    end
  end

endmodule

bind proposal_net issue_flags_check u_issue_flags_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .sequencer       (sequencer),
  .commit_wanted   (commit_wanted),
  .score_ready     (score_ready),
  .columns_done    (columns_done),
  .pixel_ready     (pixel_ready),
  .block_start_now (block_start_now),
  .block_end_now   (block_end_now),
  .issue           (issue),
  .operation       (operation)
);
