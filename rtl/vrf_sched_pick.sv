// ----------------------------------------------------------------------------
// vrf_sched_pick.sv
// Late select between two precomputed terms
// ----------------------------------------------------------------------------

// Synthesis keeps every module within its borders, so a select made here
// stays the last gate in front of its reader and the logic behind both
// inputs is built from registers alone.
module vrf_sched_pick #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] picked
);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      picked[i] = select[i] ? when_set[i] : when_clear[i];
    end
  end

endmodule
