// ----------------------------------------------------------------------------
// vrf_sync.sv
// Two-flop synchronizer
// ----------------------------------------------------------------------------

module vrf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage;

  // The stages have no reset, so that a reset of the receiving side never
  // hides a level that the sending side still holds.
  always_ff @(posedge clk) begin
    stage    <= async_in;
    sync_out <= stage;
  end

endmodule
