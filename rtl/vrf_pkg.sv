// ----------------------------------------------------------------------------
// vrf_pkg.sv
// Shared sizes and codes of the lane
// ----------------------------------------------------------------------------

package vrf_pkg;

  // sizes
  localparam int BANKS        = 16;
  localparam int REGISTERS    = 32;
  localparam int ELEMENTS     = 64;
  localparam int WORD_BITS    = 64;
  localparam int ADDR_BITS    = 7;
  localparam int READ_PORTS   = 10;
  localparam int WRITE_PORTS  = 4;
  localparam int PIPES        = 6;

  // pipe codes
  localparam logic [2:0] PIPE_FMA0  = 3'd0;
  localparam logic [2:0] PIPE_FMA1  = 3'd1;
  localparam logic [2:0] PIPE_ALU   = 3'd2;
  localparam logic [2:0] PIPE_MASK  = 3'd3;
  localparam logic [2:0] PIPE_STORE = 3'd4;
  localparam logic [2:0] PIPE_LOAD  = 3'd5;

  // read port index
  localparam int R_FMA0_A = 0;
  localparam int R_FMA0_B = 1;
  localparam int R_FMA0_C = 2;
  localparam int R_FMA1_A = 3;
  localparam int R_FMA1_B = 4;
  localparam int R_FMA1_C = 5;
  localparam int R_ALU_A  = 6;
  localparam int R_ALU_B  = 7;
  localparam int R_MASK   = 8;
  localparam int R_STORE  = 9;

  // write port index
  localparam int W_FMA0 = 0;
  localparam int W_FMA1 = 1;
  localparam int W_ALU  = 2;
  localparam int W_LOAD = 3;

  // pipe latency from last operand taken to write-back presented
  localparam int LATENCY_FMA = 4;
  localparam int LATENCY_ALU = 2;

  // register addresses
  localparam logic [7:0] CSR_CONTROL         = 8'h00;
  localparam logic [7:0] CSR_STATUS          = 8'h01;
  localparam logic [7:0] CSR_BANK_ACCESSES   = 8'h02;
  localparam logic [7:0] CSR_CONFLICT_STALLS = 8'h03;
  localparam logic [7:0] CSR_CHAIN_STALLS    = 8'h04;

endpackage
