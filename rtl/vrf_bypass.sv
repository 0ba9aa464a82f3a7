// ----------------------------------------------------------------------------
// vrf_bypass.sv
// Chaining bypass from write ports to read ports
// ----------------------------------------------------------------------------

module vrf_bypass (
  input  logic [9:0]       byp_take,
  input  logic [9:0][3:0]  byp_src,
  input  logic [3:0][63:0] bypass_data,
  output logic [9:0]       port_valid,
  output logic [9:0][63:0] port_data
);

  assign port_valid = byp_take;

  // one-hot AND-OR per read port
  always_comb begin
    for (int p = 0; p < 10; p++) begin
      port_data[p] = '0;
      for (int w = 0; w < 4; w++) begin
        port_data[p] = port_data[p] | ({64{byp_src[p][w]}} & bypass_data[w]);
      end
    end
  end

endmodule
