// Bound into control_regs, whose frame_beats feeds isp_rx: while every write
// to FRAME_BEATS holds a value in the range of the Foehn-ROI interface (a
// multiple of 8 from 64 to 480), isp_rx's test 'frame_beats == 9'd1' gives
// the same value with bit 8 of frame_beats inverted, in every state reachable
// from reset. A variant that differs from the design in this expression alone
// then runs like it in every cycle. With ANY_FRAME_BEATS the range is dropped,
// and with VARIANT_STUCK_ONE the test is held at 1 (the first beat of every
// frame is then taken as a whole line, which the bench catches at the
// ports): both proofs must fail.
module frame_beats_check (
  input logic        clk,
  input logic        rst_n,
  input logic        access_start,
  input logic        access_write,
  input logic [11:0] access_address,
  input logic [31:0] access_wdata,
  input logic [8:0]  frame_beats
);

  logic       first = 1'b1;
  logic       original;
  logic       variant;
  logic [8:0] written;

  assign written = access_wdata[8:0];
  assign original = (frame_beats == 9'd1);
`ifdef VARIANT_STUCK_ONE
  assign variant = 1'b1;
`else
  assign variant = ({~frame_beats[8], frame_beats[7:0]} == 9'd1);
`endif

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
`ifndef ANY_FRAME_BEATS
    if (access_start && access_write && (access_address == 12'h002)) begin
      assume ((written[2:0] == 3'd0) && (written >= 9'd64) && (written <= 9'd480));
    end
`endif
    if (first) assume (!rst_n);
    else assert (variant == original);
  end

endmodule

bind control_regs frame_beats_check u_frame_beats_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .access_start   (access_start),
  .access_write   (access_write),
  .access_address (access_address),
  .access_wdata   (access_wdata),
  .frame_beats    (frame_beats)
);
