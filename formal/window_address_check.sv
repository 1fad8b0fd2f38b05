// Bound into proposal_net. The variant loses the reset of window_address, so
// its copy keeps whatever it held before rst_n. variant_address follows that
// register from any start: PRIME loads every row from window_base, and TAPS
// advances it after the last tap, as in the design. The address is read only
// in BOUNDARY and TAPS, which a pass reaches only through PRIME. The proof is
// that from the second cycle of PRIME to the end of the pass the copy equals
// the design's register, so none of the variant's outputs can differ. With
// VARIANT_NO_PRIME the copy is not loaded in PRIME, so a pass starts from a
// stale address, a change that reaches the ports, and the proof must fail.
module window_address_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] sequencer,
  input logic [3:0] step,
  input logic [8:0] next_fetch,
  input logic [7:0] window_base [3],
  input logic [7:0] window_address [3]
);

  localparam logic [2:0] PRIME = 3'd3;
  localparam logic [2:0] BOUNDARY = 3'd4;
  localparam logic [2:0] TAPS = 3'd5;
  localparam logic [2:0] SCORE = 3'd6;

  logic       first = 1'b1;
  logic [7:0] variant_address [3];
  logic       in_pass;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    for (int row = 0; row < 3; row++) begin
`ifndef VARIANT_NO_PRIME
      if (sequencer == PRIME) variant_address[row] <= window_base[row];
`endif
      if ((sequencer == TAPS) && (step == 4'd8))
        variant_address[row] <= window_base[row] + {3'd0, next_fetch[8:4]};
    end
  end

  assign in_pass = (sequencer == BOUNDARY) || (sequencer == TAPS) || (sequencer == SCORE)
                   || ((sequencer == PRIME) && (step != 4'd0));

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      for (int row = 0; row < 3; row++) assert (!in_pass || (variant_address[row] == window_address[row]));
    end
  end

endmodule

bind proposal_net window_address_check u_window_address_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .sequencer      (sequencer),
  .step           (step),
  .next_fetch     (next_fetch),
  .window_base    (window_base),
  .window_address (window_address)
);
