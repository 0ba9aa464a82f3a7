// ----------------------------------------------------------------------------
// vrf_sched_load_release.sv
// Release bound and bypass term of the load port
// ----------------------------------------------------------------------------

// The load port's chaining rule lives here alone. Its outputs are registers,
// read by the dependency terms of every read port, so a change of the rule
// changes only the logic in front of these registers.
module vrf_sched_load_release (
  input  logic            clk,
  input  logic            rst_n,

  // load context
  input  logic            restart,
  input  logic            load_go,
  input  logic [5:0]      element,
  input  logic [6:0]      element_after,

  // by the load's proceed in the cycle of use
  output logic [1:0][6:0] release_bound,
  output logic [1:0][7:0] release_before,
  output logic [1:0]      take
);

  localparam int HOLD    = 0;
  localparam int GO      = 1;
  localparam int RESTART = 2;

  logic [2:0][1:0][6:0] written;
  logic [2:0][1:0][6:0] bound;
  logic [2:0][1:0][7:0] bound_before;
  logic [1:0][6:0]      bound_next;
  logic [1:0][7:0]      before_next;
  logic [1:0]           take_next;

  // A follower is released by whole groups of four, and reads the released
  // elements from the banks.
  function automatic logic [6:0] release_of(input logic [6:0] count);
    return {count[6:2], 2'b00};
  endfunction

  // Elements written at the start of the next cycle, and one more, for each
  // outcome of this cycle
  always_comb begin
    written[HOLD][0]    = {1'b0, element};
    written[HOLD][1]    = element_after;
    written[GO][0]      = element_after;
    written[GO][1]      = element_after + 7'd1;
    written[RESTART][0] = 7'd0;
    written[RESTART][1] = 7'd1;
    for (int c = 0; c < 3; c++) begin
      for (int wl = 0; wl < 2; wl++) begin
        bound[c][wl]        = release_of(written[c][wl]);
        bound_before[c][wl] = {1'b0, bound[c][wl]} - 8'd1;
      end
    end
  end

  // The base never offers a load element on the bypass.
  assign take_next = 2'b00;

  // The load's proceed picks last, as for its element counter. Every value
  // is taken again from the element registers, so that a change of the
  // rule acts on the next cycle even while the load holds.
  always_comb begin
    for (int wl = 0; wl < 2; wl++) begin
      if (restart) begin
        bound_next[wl]  = bound[RESTART][wl];
        before_next[wl] = bound_before[RESTART][wl];
      end else if (load_go) begin
        bound_next[wl]  = bound[GO][wl];
        before_next[wl] = bound_before[GO][wl];
      end else begin
        bound_next[wl]  = bound[HOLD][wl];
        before_next[wl] = bound_before[HOLD][wl];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_bound  <= {release_of(7'd1), release_of(7'd0)};
      release_before <= {{1'b0, release_of(7'd1)} - 8'd1, {1'b0, release_of(7'd0)} - 8'd1};
      take           <= 2'b00;
    end else begin
      release_bound  <= bound_next;
      release_before <= before_next;
      take           <= take_next;
    end
  end

endmodule
