// ----------------------------------------------------------------------------
// vrf_load_order_invariants.sv
// FMA1 writer behind a load that it recorded
// ----------------------------------------------------------------------------

module vrf_load_order_invariants (
  input logic                 clk,
  input logic [7:0][7:0]      records,
  input logic [7:0]           valid,
  input logic [7:0][4:0]      dst,
  input logic [3:0]           go,
  input logic [3:0]           dep_ok,
  input logic [3:0][5:0]      element,
  input logic [3:0][6:0]      element_after,
  input logic [7:0][5:0]      last,
  input logic [3:0]           at_last,
  input logic                 load_started
);

  // Contexts 1 and 5 are the FMA1 port's, 3 and 7 the load's, active and
  // pending.
  localparam int FMA1 = 1;
  localparam int LOAD = 3;

  // A record of a valid writer names a valid load context with the same
  // destination. The record of an ended writer stays until the load ends.
  always_comb begin
    for (int x = FMA1; x < 8; x += 4) begin
      for (int y = LOAD; y < 8; y += 4) begin
        if (records[x][y] && valid[x]) begin
          assert (valid[y]);
          assert (dst[x] == dst[y]);
        end
      end
    end
  end

  // Element registers of both writers, and the started flag of the load
  always_comb begin
    for (int w = FMA1; w <= LOAD; w += 2) begin
      if (valid[w]) begin
        assert (element_after[w] == {1'b0, element[w]} + 7'd1);
        assert (element[w] <= last[w]);
        assert (at_last[w] == (element[w] == last[w]));
      end
    end
    if (valid[LOAD]) begin
      assert (load_started == (element[LOAD] != 6'd0));
    end
  end

  // An FMA1 writer that recorded the load is cleared to write only below
  // the load's element, so it never writes before the load has started.
  always_comb begin
    if (go[FMA1]) begin
      assert (dep_ok[FMA1]);
    end
    if (records[FMA1][LOAD] && valid[FMA1] && dep_ok[FMA1]) begin
      assert (element[FMA1] < element[LOAD]);
    end
    if (records[FMA1][LOAD] && valid[FMA1] && go[FMA1]) begin
      assert (load_started);
    end
  end

endmodule

bind vrf_scheduler vrf_load_order_invariants u_load_order_invariants (
  .clk                (clk),
  .records            (u_depend.write_write_record_q),
  .valid              (context_valid_q),
  .dst                (context_dst_q),
  .go                 (write_go),
  .dep_ok             (write_dep_ok),
  .element            (write_element_q),
  .element_after      (write_element_after_q),
  .last               (context_last_q),
  .at_last            (write_at_last_q),
  .load_started       (write_started_q[3])
);
