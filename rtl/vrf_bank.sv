// ----------------------------------------------------------------------------
// vrf_bank.sv
// One SRAM bank with its address and data registers
// ----------------------------------------------------------------------------

module vrf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bank_en,
  input  logic        bank_we,
  input  logic [6:0]  bank_addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        gated_clk;
  logic        enable_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [63:0] write_data_q;

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= bank_en;
      write_q  <= bank_we;
    end
  end

  vrf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_en | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    addr_q       <= bank_addr;
    write_data_q <= write_data;
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  fakeram7_128x64 u_sram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
