// ----------------------------------------------------------------------------
// vrf_lane.sv
// Vector register file lane slice, top level
// ----------------------------------------------------------------------------

module vrf_lane #(
  parameter int SKEW_DEPTH  = 4,
  parameter int SCAN_CHAINS = 16
) (
  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // sequencer commands
  input  logic                   seq_cmd_valid,
  output logic                   seq_cmd_ready,
  input  logic [2:0]             seq_cmd_pipe,
  input  logic [4:0]             seq_cmd_src_a,
  input  logic [4:0]             seq_cmd_src_b,
  input  logic [4:0]             seq_cmd_src_c,
  input  logic [2:0]             seq_cmd_read_en,
  input  logic [4:0]             seq_cmd_dst,
  input  logic                   seq_cmd_write_en,
  input  logic [6:0]             seq_cmd_count,
  output logic [5:0]             seq_busy,

  // FMA0 operands
  output logic                   op_fma0_a_valid,
  input  logic                   op_fma0_a_ready,
  output logic [63:0]            op_fma0_a_data,
  output logic                   op_fma0_b_valid,
  input  logic                   op_fma0_b_ready,
  output logic [63:0]            op_fma0_b_data,
  output logic                   op_fma0_c_valid,
  input  logic                   op_fma0_c_ready,
  output logic [63:0]            op_fma0_c_data,

  // FMA1 operands
  output logic                   op_fma1_a_valid,
  input  logic                   op_fma1_a_ready,
  output logic [63:0]            op_fma1_a_data,
  output logic                   op_fma1_b_valid,
  input  logic                   op_fma1_b_ready,
  output logic [63:0]            op_fma1_b_data,
  output logic                   op_fma1_c_valid,
  input  logic                   op_fma1_c_ready,
  output logic [63:0]            op_fma1_c_data,

  // ALU operands
  output logic                   op_alu_a_valid,
  input  logic                   op_alu_a_ready,
  output logic [63:0]            op_alu_a_data,
  output logic                   op_alu_b_valid,
  input  logic                   op_alu_b_ready,
  output logic [63:0]            op_alu_b_data,

  // mask operand
  output logic                   op_mask_valid,
  input  logic                   op_mask_ready,
  output logic [63:0]            op_mask_data,

  // arithmetic write-backs
  input  logic                   wb_fma0_valid,
  output logic                   wb_fma0_ready,
  input  logic [63:0]            wb_fma0_data,
  input  logic                   wb_fma1_valid,
  output logic                   wb_fma1_ready,
  input  logic [63:0]            wb_fma1_data,
  input  logic                   wb_alu_valid,
  output logic                   wb_alu_ready,
  input  logic [63:0]            wb_alu_data,

  // load write
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [63:0]            ld_data,

  // store-data read
  output logic                   st_valid,
  input  logic                   st_ready,
  output logic [63:0]            st_data,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [5:0]             ring_node_id,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_resp,
  input  logic                   ring_in_write,
  input  logic                   ring_in_error,
  input  logic [5:0]             ring_in_node,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_resp,
  output logic                   ring_out_write,
  output logic                   ring_out_error,
  output logic [5:0]             ring_out_node,
  output logic [7:0]             ring_out_addr,
  output logic [31:0]            ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
