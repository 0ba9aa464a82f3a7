// ----------------------------------------------------------------------------
// vrf_lane.sv
// Vector register file lane slice, top level
// ----------------------------------------------------------------------------

module vrf_lane #(
  parameter int SKEW_DEPTH  = 6,
  parameter int SCAN_CHAINS = 21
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

  import vrf_pkg::*;

  logic                     core_rst_sync_n;
  logic                     ring_rst_sync_n;
  logic                     core_active_ring;

  logic [9:0]               port_ready;
  logic [9:0]               port_valid;
  logic [9:0][63:0]         port_data;
  logic [9:0]               port_take;
  logic [3:0]               wport_valid;
  logic [3:0]               wport_ready;
  logic [3:0][63:0]         wport_data;
  logic [3:0]               wport_accept;
  logic [3:0]               wport_pop;
  logic [3:0][63:0]         head_data;
  logic [3:0][63:0]         bypass_data;

  logic [15:0]              bank_en;
  logic [15:0]              bank_we;
  logic [15:0][6:0]         bank_addr;
  logic [15:0][3:0]         bank_wsel;
  logic [15:0][63:0]        bank_write_data;
  logic [15:0][63:0]        bank_read_data;

  logic [9:0]               rd_grant;
  logic [9:0][15:0]         rd_bank;
  logic [9:0]               byp_take;
  logic [9:0][3:0]          byp_src;
  logic [9:0]               xbar_valid;
  logic [9:0][63:0]         xbar_data;
  logic [9:0]               bypass_valid;
  logic [9:0][63:0]         bypass_word;

  logic                     idle;
  logic [4:0]               event_access;
  logic [3:0]               event_conflict;
  logic [3:0]               event_chain;

  logic                     csr_request;
  logic                     csr_write;
  logic [7:0]               csr_addr;
  logic [31:0]              csr_write_data;
  logic [31:0]              csr_read_data;
  logic                     csr_error;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  vrf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  vrf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  // core reset as seen from the ring domain
  vrf_reset_sync u_core_flag_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_active_ring)
  );

  // --------------------------------------------------------------------------
  // Port bundles
  // --------------------------------------------------------------------------

  assign port_ready[R_FMA0_A] = op_fma0_a_ready;
  assign port_ready[R_FMA0_B] = op_fma0_b_ready;
  assign port_ready[R_FMA0_C] = op_fma0_c_ready;
  assign port_ready[R_FMA1_A] = op_fma1_a_ready;
  assign port_ready[R_FMA1_B] = op_fma1_b_ready;
  assign port_ready[R_FMA1_C] = op_fma1_c_ready;
  assign port_ready[R_ALU_A]  = op_alu_a_ready;
  assign port_ready[R_ALU_B]  = op_alu_b_ready;
  assign port_ready[R_MASK]   = op_mask_ready;
  assign port_ready[R_STORE]  = st_ready;

  assign op_fma0_a_valid = port_valid[R_FMA0_A];
  assign op_fma0_a_data  = port_data[R_FMA0_A];
  assign op_fma0_b_valid = port_valid[R_FMA0_B];
  assign op_fma0_b_data  = port_data[R_FMA0_B];
  assign op_fma0_c_valid = port_valid[R_FMA0_C];
  assign op_fma0_c_data  = port_data[R_FMA0_C];
  assign op_fma1_a_valid = port_valid[R_FMA1_A];
  assign op_fma1_a_data  = port_data[R_FMA1_A];
  assign op_fma1_b_valid = port_valid[R_FMA1_B];
  assign op_fma1_b_data  = port_data[R_FMA1_B];
  assign op_fma1_c_valid = port_valid[R_FMA1_C];
  assign op_fma1_c_data  = port_data[R_FMA1_C];
  assign op_alu_a_valid  = port_valid[R_ALU_A];
  assign op_alu_a_data   = port_data[R_ALU_A];
  assign op_alu_b_valid  = port_valid[R_ALU_B];
  assign op_alu_b_data   = port_data[R_ALU_B];
  assign op_mask_valid   = port_valid[R_MASK];
  assign op_mask_data    = port_data[R_MASK];
  assign st_valid        = port_valid[R_STORE];
  assign st_data         = port_data[R_STORE];

  assign wport_valid[W_FMA0] = wb_fma0_valid;
  assign wport_data[W_FMA0]  = wb_fma0_data;
  assign wport_valid[W_FMA1] = wb_fma1_valid;
  assign wport_data[W_FMA1]  = wb_fma1_data;
  assign wport_valid[W_ALU]  = wb_alu_valid;
  assign wport_data[W_ALU]   = wb_alu_data;
  assign wport_valid[W_LOAD] = ld_valid;
  assign wport_data[W_LOAD]  = ld_data;

  assign wb_fma0_ready = wport_ready[W_FMA0];
  assign wb_fma1_ready = wport_ready[W_FMA1];
  assign wb_alu_ready  = wport_ready[W_ALU];
  assign ld_ready      = wport_ready[W_LOAD];

  // --------------------------------------------------------------------------
  // Slot scheduler
  // --------------------------------------------------------------------------

  vrf_scheduler #(
    .SKEW_DEPTH (SKEW_DEPTH)
  ) u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_ready    (seq_cmd_ready),
    .seq_cmd_pipe     (seq_cmd_pipe),
    .seq_cmd_src_a    (seq_cmd_src_a),
    .seq_cmd_src_b    (seq_cmd_src_b),
    .seq_cmd_src_c    (seq_cmd_src_c),
    .seq_cmd_read_en  (seq_cmd_read_en),
    .seq_cmd_dst      (seq_cmd_dst),
    .seq_cmd_write_en (seq_cmd_write_en),
    .seq_cmd_count    (seq_cmd_count),
    .seq_busy         (seq_busy),
    .port_take        (port_take),
    .wport_accept     (wport_accept),
    .bank_en          (bank_en),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wsel        (bank_wsel),
    .wport_pop        (wport_pop),
    .rd_grant         (rd_grant),
    .rd_bank          (rd_bank),
    .byp_take         (byp_take),
    .byp_src          (byp_src),
    .idle             (idle),
    .event_access     (event_access),
    .event_conflict   (event_conflict),
    .event_chain      (event_chain)
  );

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < WRITE_PORTS; w++) begin : gen_write
    vrf_write_port u_write_port (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_enable (scan_en),
      .in_valid    (wport_valid[w]),
      .in_ready    (wport_ready[w]),
      .in_data     (wport_data[w]),
      .accept      (wport_accept[w]),
      .pop         (wport_pop[w]),
      .head_data   (head_data[w]),
      .bypass_data (bypass_data[w])
    );
  end

  vrf_write_xbar u_write_xbar (
    .head_data (head_data),
    .bank_wsel (bank_wsel),
    .bank_data (bank_write_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    vrf_bank u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_enable (scan_en),
      .bank_en     (bank_en[b]),
      .bank_we     (bank_we[b]),
      .bank_addr   (bank_addr[b]),
      .write_data  (bank_write_data[b]),
      .read_data   (bank_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------

  vrf_read_xbar u_read_xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rd_grant   (rd_grant),
    .rd_bank    (rd_bank),
    .bank_data  (bank_read_data),
    .port_valid (xbar_valid),
    .port_data  (xbar_data)
  );

  vrf_bypass u_bypass (
    .byp_take    (byp_take),
    .byp_src     (byp_src),
    .bypass_data (bypass_data),
    .port_valid  (bypass_valid),
    .port_data   (bypass_word)
  );

  for (genvar p = 0; p < READ_PORTS; p++) begin : gen_skew
    vrf_skew_buffer #(
      .SKEW_DEPTH (SKEW_DEPTH)
    ) u_skew_buffer (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .test_enable  (scan_en),
      .xbar_valid   (xbar_valid[p]),
      .xbar_data    (xbar_data[p]),
      .bypass_valid (bypass_valid[p]),
      .bypass_data  (bypass_word[p]),
      .out_valid    (port_valid[p]),
      .out_ready    (port_ready[p]),
      .out_data     (port_data[p]),
      .take         (port_take[p])
    );
  end

  // --------------------------------------------------------------------------
  // Control registers and ring node
  // --------------------------------------------------------------------------

  vrf_csr u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .request        (csr_request),
    .write          (csr_write),
    .addr           (csr_addr),
    .write_data     (csr_write_data),
    .read_data      (csr_read_data),
    .error          (csr_error),
    .busy           (seq_busy),
    .idle           (idle),
    .event_access   (event_access),
    .event_conflict (event_conflict),
    .event_chain    (event_chain)
  );

  vrf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_active    (core_active_ring),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_error  (ring_in_error),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .csr_request    (csr_request),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_write_data (csr_write_data),
    .csr_read_data  (csr_read_data),
    .csr_error      (csr_error)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, which connects scan_in.
  assign scan_out = '0;

endmodule
