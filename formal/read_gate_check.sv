// Bound into async_fifo. The variant holds the enable of u_read_gate at 1,
// so read_data also loads at edges of read_clk where the FIFO is empty.
// variant_data follows that register: it loads at every edge. The proof is
// that whenever read_valid is high the two hold the same word, since
// read_valid rises only after an edge at which the FIFO was not empty and the
// gate was open, and read_data is used only with read_valid (isp_rx takes a
// beat only while fifo_valid is high), so none of the variant's outputs can
// differ. With VARIANT_EMPTY_ENABLE the gate opens only while the FIFO is
// empty instead, a change that reaches the ports, and the proof must fail.
module read_gate_check (
  input logic        read_clk,
  input logic        read_rst_n,
  input logic        read_valid,
  input logic        empty,
  input logic [4:0]  read_binary,
  input logic [33:0] word,
  input logic [33:0] read_data
);

  logic        first = 1'b1;
  logic [33:0] variant_data;

  always_ff @(posedge read_clk) begin
    first <= 1'b0;
`ifdef VARIANT_EMPTY_ENABLE
    if (empty) variant_data <= word;
`else
    variant_data <= word;
`endif
  end

  always_comb begin
    if (first) begin
      assume (!read_rst_n);
    end else begin
      assert (!read_valid || (variant_data == read_data));
    end
  end

endmodule

bind async_fifo read_gate_check u_read_gate_check (
  .read_clk    (read_clk),
  .read_rst_n  (read_rst_n),
  .read_valid  (read_valid),
  .empty       (empty),
  .read_binary (read_binary),
  .word        (storage[read_binary[3:0]]),
  .read_data   (read_data)
);
