// Bound into classifier_net. The variant holds 'writeback_pending != 4'd0' at
// 1 in writeback_go: whenever nothing is pending and the sequencer does not
// read the bank, it writes the held write-back bank at word 3 of the held
// position with result group 3. Its writeback_go then also clears a pending
// bit that is already 0, loads writeback_data, which only the memories read
// and which every write of the design loads again, leaves an address
// register at that word, which every later access loads again, and opens
// the unit clock gate, whose registers load only under their own conditions.
// So the extra writes are all that the variant adds. For an activation word
// at a free constant address 'watch', gold_cell follows the design's memory
// and variant_cell the variant's. The proof is that every read of the word
// finds the two equal, so the variant reads the same activation data as the
// design and none of its outputs can differ. The word differs only at word 3
// of A2 position 8, from the third layer's requantization until the next
// candidate's second layer rewrites it, and at word 3 of A1 position 0, from
// a reset until the first position is written; the other assertions are
// the invariants that show it. With VARIANT_GROUP0 the extra writes take
// result group 0, a change that the bench catches at the ports, and the
// proof must fail.
module writeback_check (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  writeback_pending,
  input logic        writeback_bank,
  input logic [3:0]  writeback_position,
  input logic        step,
  input logic        activation_read,
  input logic        activation_bank,
  input logic [1:0]  activation_hit,
  input logic [255:0] result,
  input logic [63:0] writeback_data,
  input logic        enable0,
  input logic        write0,
  input logic [7:0]  address0,
  input logic        enable1,
  input logic        write1,
  input logic [7:0]  address1,
  input logic        writeback_go,
  input logic [1:0]  writeback_group,
  input logic [3:0]  requant_write,
  input logic [1:0]  sum_layer,
  input logic [2:0]  phase,
  input logic [3:0]  position,
  input logic [1:0]  position_y,
  input logic [1:0]  position_x,
  input logic [6:0]  tap,
  input logic [18:0] tag_read,
  input logic [18:0] tag_select,
  input logic        multiply_valid,
  input logic        multiply_last,
  input logic [1:0]  multiply_layer,
  input logic [3:0]  multiply_position,
  input logic        product_valid,
  input logic        product_last,
  input logic [1:0]  product_layer,
  input logic [3:0]  product_position,
  input logic        accumulate_valid,
  input logic        accumulate_last,
  input logic [1:0]  accumulate_layer,
  input logic [3:0]  accumulate_position,
  input logic        carry_valid,
  input logic        carry_last,
  input logic [1:0]  carry_layer,
  input logic [3:0]  carry_position,
  input logic        requant_valid,
  input logic [1:0]  requant_layer,
  input logic [3:0]  requant_position,
  input logic [3:0]  requant_group,
  input logic [3:0]  sum_position
);

  // the last tap of layer L at position P on its way to the write-back
  function automatic logic on_way(input logic [1:0] layer, input logic [3:0] where,
      input logic [18:0] read_tag, input logic [18:0] select_tag,
      input logic mv, input logic ml, input logic [1:0] my, input logic [3:0] mp,
      input logic pv, input logic pl, input logic [1:0] py, input logic [3:0] pp,
      input logic av, input logic al, input logic [1:0] ay, input logic [3:0] ap,
      input logic cv, input logic cl, input logic [1:0] cy, input logic [3:0] cp,
      input logic rv, input logic [1:0] ry, input logic [3:0] rp,
      input logic [3:0] rg, input logic [3:0] rw, input logic [1:0] sy, input logic [3:0] sp);
    return (read_tag[18] && read_tag[11] && (read_tag[14:13] == layer) && (read_tag[10:7] == where))
        || (select_tag[18] && select_tag[11] && (select_tag[14:13] == layer) && (select_tag[10:7] == where))
        || (mv && ml && (my == layer) && (mp == where))
        || (pv && pl && (py == layer) && (pp == where))
        || (av && al && (ay == layer) && (ap == where))
        || (cv && cl && (cy == layer) && (cp == where))
        || (rv && (ry == layer) && (rp == where))
        || (((rg != 4'd0) || (rw != 4'd0)) && (sy == layer) && (sp == where));
  endfunction
  logic       first = 1'b1;
  logic [8:0] watch;            // bank and address, constant and free
  logic [63:0] gold_cell;       // the design's word at watch
  logic [63:0] variant_cell;    // the variant's word at watch
  logic       extra_valid = 1'b0;
  logic       extra_bank;
  logic [7:0] extra_address;
  logic [63:0] extra_data;
  logic       extra_now;
  logic [63:0] extra_word;
  logic       fresh = 1'b0;       // result group 3 is what the design last wrote at the held word
  logic       after_reset = 1'b1; // no requantization since reset
  logic       dirty;
  logic [63:0] result3;
  logic       held_watch;
  logic       writing_watch;

  assign result3 = result[255:192];
  logic c2_last_on_way;
  logic c1_first_on_way;
  logic a2_cleanup;
  logic c3_last_on_way;
  logic a1_cleanup;
  assign c2_last_on_way = on_way(2'd1, 4'd8, tag_read, tag_select, multiply_valid, multiply_last, multiply_layer, multiply_position,
                                 product_valid, product_last, product_layer, product_position,
                                 accumulate_valid, accumulate_last, accumulate_layer, accumulate_position,
                                 carry_valid, carry_last, carry_layer, carry_position,
                                 requant_valid, requant_layer, requant_position, requant_group, requant_write, sum_layer, sum_position);
  assign c1_first_on_way = on_way(2'd0, 4'd0, tag_read, tag_select, multiply_valid, multiply_last, multiply_layer, multiply_position,
                                 product_valid, product_last, product_layer, product_position,
                                 accumulate_valid, accumulate_last, accumulate_layer, accumulate_position,
                                 carry_valid, carry_last, carry_layer, carry_position,
                                 requant_valid, requant_layer, requant_position, requant_group, requant_write, sum_layer, sum_position);
  assign c3_last_on_way = on_way(2'd2, 4'd0, tag_read, tag_select, multiply_valid, multiply_last, multiply_layer, multiply_position,
                                 product_valid, product_last, product_layer, product_position,
                                 accumulate_valid, accumulate_last, accumulate_layer, accumulate_position,
                                 carry_valid, carry_last, carry_layer, carry_position,
                                 requant_valid, requant_layer, requant_position, requant_group, requant_write, sum_layer, sum_position);
  assign a2_cleanup = c2_last_on_way || ((writeback_pending != 4'd0) && writeback_bank && (writeback_position == 4'd8))
                      || (enable1 && write1 && (address1 == 8'h23));
  assign a1_cleanup = c1_first_on_way || ((writeback_pending != 4'd0) && !writeback_bank && (writeback_position == 4'd0))
                      || (enable0 && write0 && (address0 == 8'h03));
  assign dirty = gold_cell != variant_cell;
  assign held_watch = watch == {writeback_bank, 2'd0, writeback_position, 2'd3};
  assign writing_watch = (enable0 && write0 && (watch == {1'b0, address0})) || (enable1 && write1 && (watch == {1'b1, address1}));

  // the variant's extra write, made at the next clock edge
  assign extra_now = (writeback_pending == 4'd0) && !(step && activation_read && (activation_bank == writeback_bank))
                     && !activation_hit[writeback_bank];
`ifdef VARIANT_GROUP0
  assign extra_word = result[63:0];
`else
  assign extra_word = result[255:192];
`endif

  always_ff @(posedge clk) begin
    if (!rst_n || requant_write[3]) fresh <= 1'b0;
    else if (writeback_go && (writeback_group == 2'd3)) fresh <= 1'b1;
    if (!rst_n) after_reset <= 1'b1;
    else if (requant_write[3] && (sum_layer != 2'd2)) after_reset <= 1'b0;
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
    watch <= watch;
    extra_valid <= rst_n && extra_now;
    extra_bank <= writeback_bank;
    extra_address <= {2'd0, writeback_position, 2'd3};
    extra_data <= extra_word;
    if (enable0 && write0 && (watch == {1'b0, address0})) begin
      gold_cell <= writeback_data;
      variant_cell <= writeback_data;
    end else if (enable1 && write1 && (watch == {1'b1, address1})) begin
      gold_cell <= writeback_data;
      variant_cell <= writeback_data;
    end else if (extra_valid && (watch == {extra_bank, extra_address})) begin
      variant_cell <= extra_data;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gold_cell == variant_cell);
    end else begin
      // the proof: a read of the word finds it alike in both
      if (enable0 && !write0 && (watch == {1'b0, address0})) assert (gold_cell == variant_cell);
      if (enable1 && !write1 && (watch == {1'b1, address1})) assert (gold_cell == variant_cell);
      // where and when the word can differ
      assert (!dirty || (watch == {1'b1, 8'h23}) || (watch == {1'b0, 8'h03}));
      assert (!(dirty && (watch == {1'b0, 8'h03})) || (phase <= 3'd1)
              || ((phase == 3'd2) && (position_y == 2'd0) && ((position_x == 2'd0) || a1_cleanup)));
      assert (!(dirty && (watch == {1'b1, 8'h23})) || (phase <= 3'd4)
              || (((phase == 3'd5) || ((phase == 3'd6) && (position == 4'd0))) && a2_cleanup));
      assert (!fresh || !after_reset);
      // the sequencer's counters agree with each other
      assert ((phase != 3'd2) || ((position == 4'd0) && (tap < 7'd16)));
      assert ((phase != 3'd4) || ((position == {position_y, 1'b0} + {2'd0, position_y} + {2'd0, position_x})
                                  && (position_y <= 2'd2) && (position_x <= 2'd2)));
      assert ((phase != 3'd6) || ((position <= 4'd8) && (tap < 7'd32)));
      assert (!((phase == 3'd1) || (phase == 3'd3) || (phase == 3'd5)) || (tap <= 7'd1));
      assert (phase <= 3'd6);
      // the third layer follows the second, whose last position is 8
      assert (!(((phase == 3'd6) && (position != 4'd0)) || c3_last_on_way)
              || (writeback_bank && (writeback_position == 4'd8) && !after_reset && (writeback_pending == 4'd0)));
      assert (!((phase == 3'd5) || ((phase == 3'd6) && (position == 4'd0)))
              || (!after_reset && ((writeback_bank && (writeback_position == 4'd8)) || c2_last_on_way)));
      // after a reset the first requantization comes from the first position
      assert (!after_reset || (phase <= 3'd1) || ((phase == 3'd2) && (position_y == 2'd0) && ((position_x == 2'd0) || c1_first_on_way)));
      // an extra write of an unchanged group rewrites the value the word holds
      assert (!(fresh && held_watch) || (gold_cell == result3) || (writing_watch && (writeback_data == result3)));
      assert (!fresh || (writeback_pending == 4'd0));
      assert (!((writeback_pending == 4'd0) && !fresh) || (after_reset && !writeback_bank && (writeback_position == 4'd0))
              || (!after_reset && writeback_bank && (writeback_position == 4'd8)));
    end
  end
endmodule

bind classifier_net writeback_check u_writeback_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .writeback_pending  (writeback_pending),
  .writeback_bank     (writeback_bank),
  .writeback_position (writeback_position),
  .step               (step),
  .activation_read    (activation_read),
  .activation_bank    (activation_bank),
  .activation_hit     (activation_hit),
  .result             (result),
  .writeback_data     (writeback_data),
  .enable0            (activation[0].enable),
  .write0             (activation[0].write),
  .address0           (activation[0].address),
  .enable1            (activation[1].enable),
  .write1             (activation[1].write),
  .address1           (activation[1].address),
  .writeback_go       (writeback_go),
  .writeback_group    (writeback_group),
  .requant_write      (requant_write),
  .sum_layer          (sum_layer),
  .phase              (phase),
  .position           (position),
  .position_y         (position_y),
  .position_x         (position_x),
  .tap                (tap),
  .tag_read           (tag_read),
  .tag_select         (tag_select),
  .multiply_valid     (multiply_valid),
  .multiply_last      (multiply_last),
  .multiply_layer     (multiply_layer),
  .multiply_position  (multiply_position),
  .product_valid      (product_valid),
  .product_last       (product_last),
  .product_layer      (product_layer),
  .product_position   (product_position),
  .accumulate_valid   (accumulate_valid),
  .accumulate_last    (accumulate_last),
  .accumulate_layer   (accumulate_layer),
  .accumulate_position (accumulate_position),
  .carry_valid        (carry_valid),
  .carry_last         (carry_last),
  .carry_layer        (carry_layer),
  .carry_position     (carry_position),
  .requant_valid      (requant_valid),
  .requant_layer      (requant_layer),
  .requant_position   (requant_position),
  .requant_group      (requant_group),
  .sum_position       (sum_position)
);
