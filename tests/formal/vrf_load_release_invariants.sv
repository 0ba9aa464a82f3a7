// ----------------------------------------------------------------------------
// vrf_load_release_invariants.sv
// Load release registers against the load's element count
// ----------------------------------------------------------------------------

module vrf_load_release_invariants (
  input logic             clk,
  input logic             valid,
  input logic [5:0]       element,
  input logic [6:0]       element_after,
  input logic [5:0]       last,
  input logic             at_last,
  input logic [9:0][7:0]  records,
  input logic [1:0][6:0]  release_bound,
  input logic [1:0][7:0]  release_before,
  input logic [1:0]       take
);

  logic [6:0] written;

  assign written = {1'b0, element};

  // Load context
  always_comb begin
    if (valid) begin
      assert (element_after == written + 7'd1);
      assert (element <= last);
      assert (at_last == (element == last));
    end
    for (int s = 0; s < 10; s++) begin
      assert (!records[s][3] || valid);
    end
  end

  // Release bounds, by the load's proceed. They hold only while the load
  // context is valid, because the element register wraps to 0 when a load
  // of 64 elements ends, while the count beside it reads 65.
  always_comb begin
    if (valid) begin
      assert (release_bound[0] == {written[6:2], 2'b00});
      assert (release_bound[1] == {element_after[6:2], 2'b00});
    end
  end

  // Bounds less one
  always_comb begin
    assert (release_before[0] == {1'b0, release_bound[0]} - 8'd1);
    assert (release_before[1] == {1'b0, release_bound[1]} - 8'd1);
    assert (take == 2'b00);
  end

endmodule

bind vrf_scheduler vrf_load_release_invariants u_load_release_invariants (
  .clk            (clk),
  .valid          (context_valid_q[3]),
  .element        (write_element_q[3]),
  .element_after  (write_element_after_q[3]),
  .last           (context_last_q[3]),
  .at_last        (write_at_last_q[3]),
  .records        (u_depend.read_record_q),
  .release_bound  (load_release),
  .release_before (load_release_before),
  .take           (load_take)
);
