// ----------------------------------------------------------------------------
// vrf_read_xbar.sv
// Bank read words to the read ports
// ----------------------------------------------------------------------------

module vrf_read_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [9:0]        rd_grant,
  input  logic [9:0][15:0]  rd_bank,
  input  logic [15:0][63:0] bank_data,
  output logic [9:0]        port_valid,
  output logic [9:0][63:0]  port_data
);

  logic [9:0][15:0] select_q;

  // --------------------------------------------------------------------------
  // Select registers
  // --------------------------------------------------------------------------

  // The select is loaded in the cycle that the SRAM captures the address, so
  // it lines up with the SRAM word in the next cycle. Select bits have no
  // reset because a cleared valid already hides the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 10; p++) begin
      select_q[p] <= rd_bank[p] & {16{rd_grant[p]}};
    end
  end

  // --------------------------------------------------------------------------
  // AND-OR selection
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      port_data[p] = '0;
      for (int b = 0; b < 16; b++) begin
        port_data[p] = port_data[p] | ({64{select_q[p][b]}} & bank_data[b]);
      end
    end
  end

endmodule
