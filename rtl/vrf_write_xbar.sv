// ----------------------------------------------------------------------------
// vrf_write_xbar.sv
// Write port heads to bank data registers
// ----------------------------------------------------------------------------

module vrf_write_xbar (
  input  logic [3:0][63:0]  head_data,
  input  logic [15:0][3:0]  bank_wsel,
  output logic [15:0][63:0] bank_data
);

  // one-hot AND-OR per bank
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_data[b] = '0;
      for (int w = 0; w < 4; w++) begin
        bank_data[b] = bank_data[b] | ({64{bank_wsel[b][w]}} & head_data[w]);
      end
    end
  end

endmodule
