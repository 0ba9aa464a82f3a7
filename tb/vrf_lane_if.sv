// ----------------------------------------------------------------------------
// vrf_lane_if.sv
// Pins of the lane as seen by the testbench
// ----------------------------------------------------------------------------

interface vrf_lane_if (
  input logic core_clk,
  input logic ring_clk
);

  // resets
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  int          core_high_edges;
  int          ring_high_edges;

  // sequencer commands
  logic        seq_cmd_valid    = '0;
  wire         seq_cmd_ready;
  logic [2:0]  seq_cmd_pipe     = '0;
  logic [4:0]  seq_cmd_src_a    = '0;
  logic [4:0]  seq_cmd_src_b    = '0;
  logic [4:0]  seq_cmd_src_c    = '0;
  logic [2:0]  seq_cmd_read_en  = '0;
  logic [4:0]  seq_cmd_dst      = '0;
  logic        seq_cmd_write_en = '0;
  logic [6:0]  seq_cmd_count    = '0;
  wire  [5:0]  seq_busy;

  // read ports R0 to R9 and write ports W0 to W3
  wire  [9:0]  rd_valid;
  logic [9:0]  rd_ready         = '0;
  wire  [63:0] rd_data [10];
  logic [3:0]  wr_valid         = '0;
  wire  [3:0]  wr_ready;
  logic [63:0] wr_data [4]      = '{default: '0};

  // register ring
  logic [49:0] ring_in          = '0;
  wire         ring_out_valid;
  wire         ring_out_resp;
  wire         ring_out_write;
  wire         ring_out_error;
  wire  [5:0]  ring_out_node;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;

  // Each synchronizer releases at the second rising edge with its input high.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_high_edges <= 0;
    else if (core_high_edges < 2)
      core_high_edges <= core_high_edges + 1;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_high_edges <= 0;
    else if (ring_high_edges < 2)
      ring_high_edges <= ring_high_edges + 1;

endinterface
