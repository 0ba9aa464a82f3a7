// ----------------------------------------------------------------------------
// vrf_operand_load_invariants.sv
// Element counter of read port R3 loaded before use
// ----------------------------------------------------------------------------

module vrf_operand_load_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       alloc,
  input logic [1:0] offset,
  input logic       go,
  input logic [7:0] element,
  input logic       group_valid,
  input logic       enable,
  input logic       in_range,
  input logic       done,
  input logic       started,
  input logic [7:0] records,
  input logic [7:0] recorded_by
);

  // Set by the first dispatch to the port's read group after a reset
  logic       loaded;
  logic [7:0] counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (alloc) begin
      loaded <= 1'b1;
    end
  end

  // Reference counter, loaded and stepped as the port's own but with a
  // fixed reset value, so that both copies of an equivalence proof keep
  // the same one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 8'd0;
    end else if (alloc) begin
      counted <= 8'd0 - {6'd0, offset};
    end else if (go) begin
      counted <= counted + 8'd1;
    end
  end

  // Once loaded, the counter follows the reference.
  always_comb begin
    if (loaded) begin
      assert (element == counted);
    end
  end

  // Nothing reads or steps the counter before it is loaded.
  always_comb begin
    if (!loaded) begin
      assert (!group_valid);
      assert (!go);
      assert (!enable);
      assert (!in_range);
      assert (!done);
      assert (!started);
      assert (records == 8'd0);
      assert (recorded_by == 8'd0);
    end
  end

endmodule

bind vrf_scheduler vrf_operand_load_invariants u_operand_load_invariants (
  .clk         (clk),
  .rst_n       (rst_n),
  .alloc       (op_alloc[3]),
  .offset      (op_new_offset[3]),
  .go          (op_go[3]),
  .element     (op_element_q[3]),
  .group_valid (group_valid_q[1]),
  .enable      (op_enable_q[3]),
  .in_range    (op_in_range_q[3]),
  .done        (op_done_q[3]),
  .started     (op_started_q[3]),
  .records     (u_depend.read_record_q[3]),
  .recorded_by ({u_depend.write_read_record_q[7][3], u_depend.write_read_record_q[6][3],
                 u_depend.write_read_record_q[5][3], u_depend.write_read_record_q[4][3],
                 u_depend.write_read_record_q[3][3], u_depend.write_read_record_q[2][3],
                 u_depend.write_read_record_q[1][3], u_depend.write_read_record_q[0][3]})
);
