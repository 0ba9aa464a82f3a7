// ----------------------------------------------------------------------------
// vrf_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module vrf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  // These two flops are the only ones in the block with an asynchronous
  // reset, and they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage     <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      rst_out_n <= stage;
    end
  end

endmodule
