// Bound into proposal_net: pass_start with fill_active held at 1 equals the
// design's pass_start in every state reachable from reset. A variant that
// differs from the design in this expression alone then runs like it in
// every cycle, so none of its outputs can differ. With VARIANT_FILL_TEST the
// test of the filled words is inverted instead, a change that the bench
// catches at the ports, and the proof must fail.
module pass_start_check (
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
  input logic       pass_abort,
  input logic       pass_start
);

  logic variant;
  logic first = 1'b1;

`ifdef VARIANT_FILL_TEST
  assign variant = (sequencer == 3'd0) & !commit_wanted & pass_wanted & fill_active
                   & !((fill_words != 6'd0) | fill_complete) & !pass_busy & !emit_busy
                   & !pass_abort;
`else
  assign variant = (sequencer == 3'd0) & !commit_wanted & pass_wanted & 1'b1
                   & ((fill_words != 6'd0) | fill_complete) & !pass_busy & !emit_busy
                   & !pass_abort;
`endif

  always_ff @(posedge clk) first <= 1'b0;

  // pass_wanted is only set with fill_active and only cleared before it,
  // which makes the comparison inductive
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (!pass_wanted || fill_active);
      assert (variant == pass_start);
    end
  end

endmodule

bind proposal_net pass_start_check u_pass_start_check (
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
  .pass_abort    (pass_abort),
  .pass_start    (pass_start)
);
