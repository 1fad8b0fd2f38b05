// Clock-gate cell for proofs that need the gated clock itself: the enable is
// latched while the clock is low and ANDed with it.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
