// Cells of classifier_net for the writeback proof. Lanes and memories are
// black boxes, whose outputs are free inputs of the proof. The clock gates
// are open in every cycle: each register on a gated clock of classifier_net
// loads only under a condition that also opens its gate, so it loads alike.
(* blackbox *)
module classifier_lane (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        bias_load,
  input  logic [15:0] bias_data,
  input  logic        product_first,
  input  logic        capture_low,
  input  logic        capture_high,
  output logic [25:0] sum
);
endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

(* blackbox *)
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule

(* blackbox *)
module sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);
endmodule
