// ----------------------------------------------------------------------------
// vrf_lane_tb.sv
// Self-checking top-level testbench of the lane
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vrf_lane_tb;

  import vrf_lane_model_pkg::*;
  import vrf_lane_bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start low from their declarations. Set low at time 0
  // instead, a clock that started high would fall there, and the testbench
  // would count one cycle more than from a low start.
  real  period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a phase taken from the seed.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #(0.31 + (seed % 9) * 0.97);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  vrf_lane_if bus (
    .core_clk (core_clk),
    .ring_clk (ring_clk)
  );

  wire [20:0] scan_out;

  // Inputs of the design other than the resets are driven from here, copied
  // from the testbench at each falling edge, because the simulator does not
  // pass writes through the virtual interface on to the design's logic.
  // They start at 0, so that the design sees the same inputs from every
  // start state of the simulator.
  logic        seq_cmd_valid    = '0;
  logic [2:0]  seq_cmd_pipe     = '0;
  logic [4:0]  seq_cmd_src_a    = '0;
  logic [4:0]  seq_cmd_src_b    = '0;
  logic [4:0]  seq_cmd_src_c    = '0;
  logic [2:0]  seq_cmd_read_en  = '0;
  logic [4:0]  seq_cmd_dst      = '0;
  logic        seq_cmd_write_en = '0;
  logic [6:0]  seq_cmd_count    = '0;
  logic [9:0]  rd_ready         = '0;
  logic [3:0]  wr_valid         = '0;
  logic [63:0] wr_data [4]      = '{default: '0};
  logic [49:0] ring_in          = '0;

  vrf_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_drive),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_ready    (bus.seq_cmd_ready),
    .seq_cmd_pipe     (seq_cmd_pipe),
    .seq_cmd_src_a    (seq_cmd_src_a),
    .seq_cmd_src_b    (seq_cmd_src_b),
    .seq_cmd_src_c    (seq_cmd_src_c),
    .seq_cmd_read_en  (seq_cmd_read_en),
    .seq_cmd_dst      (seq_cmd_dst),
    .seq_cmd_write_en (seq_cmd_write_en),
    .seq_cmd_count    (seq_cmd_count),
    .seq_busy         (bus.seq_busy),
    .op_fma0_a_valid  (bus.rd_valid[R_FMA0_A]),
    .op_fma0_a_ready  (rd_ready[R_FMA0_A]),
    .op_fma0_a_data   (bus.rd_data[R_FMA0_A]),
    .op_fma0_b_valid  (bus.rd_valid[R_FMA0_B]),
    .op_fma0_b_ready  (rd_ready[R_FMA0_B]),
    .op_fma0_b_data   (bus.rd_data[R_FMA0_B]),
    .op_fma0_c_valid  (bus.rd_valid[R_FMA0_C]),
    .op_fma0_c_ready  (rd_ready[R_FMA0_C]),
    .op_fma0_c_data   (bus.rd_data[R_FMA0_C]),
    .op_fma1_a_valid  (bus.rd_valid[R_FMA1_A]),
    .op_fma1_a_ready  (rd_ready[R_FMA1_A]),
    .op_fma1_a_data   (bus.rd_data[R_FMA1_A]),
    .op_fma1_b_valid  (bus.rd_valid[R_FMA1_B]),
    .op_fma1_b_ready  (rd_ready[R_FMA1_B]),
    .op_fma1_b_data   (bus.rd_data[R_FMA1_B]),
    .op_fma1_c_valid  (bus.rd_valid[R_FMA1_C]),
    .op_fma1_c_ready  (rd_ready[R_FMA1_C]),
    .op_fma1_c_data   (bus.rd_data[R_FMA1_C]),
    .op_alu_a_valid   (bus.rd_valid[R_ALU_A]),
    .op_alu_a_ready   (rd_ready[R_ALU_A]),
    .op_alu_a_data    (bus.rd_data[R_ALU_A]),
    .op_alu_b_valid   (bus.rd_valid[R_ALU_B]),
    .op_alu_b_ready   (rd_ready[R_ALU_B]),
    .op_alu_b_data    (bus.rd_data[R_ALU_B]),
    .op_mask_valid    (bus.rd_valid[R_MASK]),
    .op_mask_ready    (rd_ready[R_MASK]),
    .op_mask_data     (bus.rd_data[R_MASK]),
    .wb_fma0_valid    (wr_valid[W_FMA0]),
    .wb_fma0_ready    (bus.wr_ready[W_FMA0]),
    .wb_fma0_data     (wr_data[W_FMA0]),
    .wb_fma1_valid    (wr_valid[W_FMA1]),
    .wb_fma1_ready    (bus.wr_ready[W_FMA1]),
    .wb_fma1_data     (wr_data[W_FMA1]),
    .wb_alu_valid     (wr_valid[W_ALU]),
    .wb_alu_ready     (bus.wr_ready[W_ALU]),
    .wb_alu_data      (wr_data[W_ALU]),
    .ld_valid         (wr_valid[W_LOAD]),
    .ld_ready         (bus.wr_ready[W_LOAD]),
    .ld_data          (wr_data[W_LOAD]),
    .st_valid         (bus.rd_valid[R_STORE]),
    .st_ready         (rd_ready[R_STORE]),
    .st_data          (bus.rd_data[R_STORE]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_drive),
    .ring_node_id     (NODE_ID),
    .ring_in_valid    (ring_in[49]),
    .ring_in_resp     (ring_in[48]),
    .ring_in_write    (ring_in[47]),
    .ring_in_error    (ring_in[46]),
    .ring_in_node     (ring_in[45:40]),
    .ring_in_addr     (ring_in[39:32]),
    .ring_in_data     (ring_in[31:0]),
    .ring_out_valid   (bus.ring_out_valid),
    .ring_out_resp    (bus.ring_out_resp),
    .ring_out_write   (bus.ring_out_write),
    .ring_out_error   (bus.ring_out_error),
    .ring_out_node    (bus.ring_out_node),
    .ring_out_addr    (bus.ring_out_addr),
    .ring_out_data    (bus.ring_out_data),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Testbench
  // ==========================================================================

  // Both resets reach the design through non-blocking copies, so that a reset
  // that falls inside a cycle is seen as an edge everywhere in the design,
  // also where the reset passes through logic on its way to a flop. Like the
  // resets, the copies start released.
  logic core_rst_drive = 1'b1;
  logic ring_rst_drive = 1'b1;

  always @(bus.core_rst_n)
    core_rst_drive <= bus.core_rst_n;

  always @(bus.ring_rst_n)
    ring_rst_drive <= bus.ring_rst_n;

  vrf_lane_bench bench;

  always @(negedge core_clk)
    if (bench != null) begin
      bench.core_step();
      seq_cmd_valid    = bus.seq_cmd_valid;
      seq_cmd_pipe     = bus.seq_cmd_pipe;
      seq_cmd_src_a    = bus.seq_cmd_src_a;
      seq_cmd_src_b    = bus.seq_cmd_src_b;
      seq_cmd_src_c    = bus.seq_cmd_src_c;
      seq_cmd_read_en  = bus.seq_cmd_read_en;
      seq_cmd_dst      = bus.seq_cmd_dst;
      seq_cmd_write_en = bus.seq_cmd_write_en;
      seq_cmd_count    = bus.seq_cmd_count;
      rd_ready         = bus.rd_ready;
      wr_valid         = bus.wr_valid;
      wr_data          = bus.wr_data;
      -> bench.core_done;
    end

  always @(negedge ring_clk)
    if (bench != null) begin
      bench.ring_step();
      ring_in = bus.ring_in;
      -> bench.ring_done;
    end

  initial begin
    bench = new(bus);
    bench.run();
  end

  // Watchdog on simulated time
  initial begin
    #(2_000_000.0);
    bench.fail("simulation time limit reached");
    bench.end_bench();
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every transfer offered by the testbench is held until it is taken.
  property held_until_taken(logic valid, logic ready);
    @(posedge core_clk) disable iff (bus.core_high_edges < 2 || !bus.core_rst_n)
      valid && !ready |=> valid;
  endproperty

  for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_write_hold
    assert property (held_until_taken(bus.wr_valid[w], bus.wr_ready[w]));
  end

  assert property (held_until_taken(bus.seq_cmd_valid, bus.seq_cmd_ready));

endmodule
