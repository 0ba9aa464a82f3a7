// ----------------------------------------------------------------------------
// vrf_load_group_invariants.sv
// Frozen group-before register against the load's element count
// ----------------------------------------------------------------------------

module vrf_load_group_invariants (
  input logic            clk,
  input logic            valid,
  input logic [5:0]      element,
  input logic [6:0]      element_after,
  input logic [5:0]      last,
  input logic            at_last,
  input logic [9:0][7:0] records,
  input logic [5:0]      group_before
);

  // Load context
  always_comb begin
    if (valid) begin
      assert (element_after == {1'b0, element} + 7'd1);
      assert (element <= last);
      assert (at_last == (element == last));
    end
    for (int s = 0; s < 10; s++) begin
      assert (!records[s][3] || valid);
    end
  end

  // Group before the load's current one, all ones in the first group. It
  // holds only while the load context is valid, as the element register
  // wraps to 0 when a load of 64 elements ends.
  always_comb begin
    if (valid) begin
      assert (group_before == {2'b00, element[5:2]} - 6'd1);
    end
  end

endmodule

bind vrf_scheduler vrf_load_group_invariants u_load_group_invariants (
  .clk           (clk),
  .valid         (context_valid_q[3]),
  .element       (write_element_q[3]),
  .element_after (write_element_after_q[3]),
  .last          (context_last_q[3]),
  .at_last       (write_at_last_q[3]),
  .records       (u_depend.read_record_q),
  .group_before  (load_group_before_q)
);
