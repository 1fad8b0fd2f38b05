// Bound into proposal_net. The variant holds the register fill_active at 1,
// which reaches pass_start and pass_abort. Its pass_start equals the
// design's in every state reachable from reset, because pass_wanted is only
// set with fill_active. Its pass_abort also fires on an abandon while
// fill_active is 0, and that extra abort changes nothing: fill_active falls
// only with an abandon that aborts the pass of its row, and no pass starts
// again until it rises, so while it is 0 the pass row is complete or the
// sequencer is idle with scoring off. With VARIANT_FILL_TEST the test of the
// filled words is inverted in the variant's pass_start, a change that
// reaches the ports, and the proof must fail.
module fill_active_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] sequencer,
  input logic       commit_wanted,
  input logic       pass_wanted,
  input logic       fill_active,
  input logic [5:0] fill_words,
  input logic       fill_complete,
  input logic       pass_busy,
  input logic       emit_busy,
  input logic       queue_pop,
  input logic       head_abandon,
  input logic       pass_abort,
  input logic       pass_start,
  input logic       pass_complete,
  input logic       pass_scoring
);

  logic first = 1'b1;
  logic variant_abort;
  logic variant_start;
  logic settled;                 // an abort now would change nothing

  assign variant_abort = queue_pop & head_abandon & !fill_complete;

`ifdef VARIANT_FILL_TEST
  assign variant_start = (sequencer == 3'd0) & !commit_wanted & pass_wanted
                         & !((fill_words != 6'd0) | fill_complete) & !pass_busy & !emit_busy
                         & !variant_abort;
`else
  assign variant_start = (sequencer == 3'd0) & !commit_wanted & pass_wanted
                         & ((fill_words != 6'd0) | fill_complete) & !pass_busy & !emit_busy
                         & !variant_abort;
`endif

  assign settled = pass_complete | ((sequencer == 3'd0) & !pass_scoring);

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (!pass_wanted || fill_active);
      assert (fill_active || settled);
      assert (variant_start == pass_start);
      assert (variant_abort == pass_abort || settled);
    end
  end

endmodule

bind proposal_net fill_active_check u_fill_active_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .sequencer     (sequencer),
  .commit_wanted (commit_wanted),
  .pass_wanted   (pass_wanted),
  .fill_active   (fill_active),
  .fill_words    (fill_words),
  .fill_complete (fill_complete),
  .pass_busy     (pass_busy),
  .emit_busy     (emit_busy),
  .queue_pop     (queue_pop),
  .head_abandon  (head.abandon),
  .pass_abort    (pass_abort),
  .pass_start    (pass_start),
  .pass_complete (pass_complete),
  .pass_scoring  (pass_scoring)
);
