// ----------------------------------------------------------------------------
// vrf_lane_xcheck_tb.sv
// Control outputs known after reset, four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vrf_lane_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        released = 1'b0;
  int          errors = 0;

  // control outputs
  logic        seq_cmd_ready;
  logic [5:0]  seq_busy;
  logic [9:0]  read_valid;
  logic [3:0]  write_ready;
  logic        ring_out_valid;
  logic [20:0] scan_out;

  // unused data outputs
  logic [9:0][63:0] read_data;
  logic             ring_out_resp;
  logic             ring_out_write;
  logic             ring_out_error;
  logic [5:0]       ring_out_node;
  logic [7:0]       ring_out_addr;
  logic [31:0]      ring_out_data;

  always #0.588 core_clk = ~core_clk;
  always #5.0   ring_clk = ~ring_clk;

  // Every input other than the clocks and resets is held at a known idle
  // value, so that any unknown output comes from the design's own state.
  vrf_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .seq_cmd_valid    (1'b0),
    .seq_cmd_ready    (seq_cmd_ready),
    .seq_cmd_pipe     (3'd0),
    .seq_cmd_src_a    (5'd0),
    .seq_cmd_src_b    (5'd0),
    .seq_cmd_src_c    (5'd0),
    .seq_cmd_read_en  (3'd0),
    .seq_cmd_dst      (5'd0),
    .seq_cmd_write_en (1'b0),
    .seq_cmd_count    (7'd0),
    .seq_busy         (seq_busy),
    .op_fma0_a_valid  (read_valid[0]),
    .op_fma0_a_ready  (1'b1),
    .op_fma0_a_data   (read_data[0]),
    .op_fma0_b_valid  (read_valid[1]),
    .op_fma0_b_ready  (1'b1),
    .op_fma0_b_data   (read_data[1]),
    .op_fma0_c_valid  (read_valid[2]),
    .op_fma0_c_ready  (1'b1),
    .op_fma0_c_data   (read_data[2]),
    .op_fma1_a_valid  (read_valid[3]),
    .op_fma1_a_ready  (1'b1),
    .op_fma1_a_data   (read_data[3]),
    .op_fma1_b_valid  (read_valid[4]),
    .op_fma1_b_ready  (1'b1),
    .op_fma1_b_data   (read_data[4]),
    .op_fma1_c_valid  (read_valid[5]),
    .op_fma1_c_ready  (1'b1),
    .op_fma1_c_data   (read_data[5]),
    .op_alu_a_valid   (read_valid[6]),
    .op_alu_a_ready   (1'b1),
    .op_alu_a_data    (read_data[6]),
    .op_alu_b_valid   (read_valid[7]),
    .op_alu_b_ready   (1'b1),
    .op_alu_b_data    (read_data[7]),
    .op_mask_valid    (read_valid[8]),
    .op_mask_ready    (1'b1),
    .op_mask_data     (read_data[8]),
    .wb_fma0_valid    (1'b0),
    .wb_fma0_ready    (write_ready[0]),
    .wb_fma0_data     (64'd0),
    .wb_fma1_valid    (1'b0),
    .wb_fma1_ready    (write_ready[1]),
    .wb_fma1_data     (64'd0),
    .wb_alu_valid     (1'b0),
    .wb_alu_ready     (write_ready[2]),
    .wb_alu_data      (64'd0),
    .ld_valid         (1'b0),
    .ld_ready         (write_ready[3]),
    .ld_data          (64'd0),
    .st_valid         (read_valid[9]),
    .st_ready         (1'b1),
    .st_data          (read_data[9]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_node_id     (6'd5),
    .ring_in_valid    (1'b0),
    .ring_in_resp     (1'b0),
    .ring_in_write    (1'b0),
    .ring_in_error    (1'b0),
    .ring_in_node     (6'd0),
    .ring_in_addr     (8'd0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_resp    (ring_out_resp),
    .ring_out_write   (ring_out_write),
    .ring_out_error   (ring_out_error),
    .ring_out_node    (ring_out_node),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled away from both clock edges.
  task automatic check_known(string when);
    if ($isunknown({seq_cmd_ready, seq_busy, read_valid, write_ready, ring_out_valid})) begin
      errors++;
      $display("ERROR %s at %.3f ns: seq_cmd_ready %b seq_busy %b read_valid %b write_ready %b ring_out_valid %b",
               when, $realtime, seq_cmd_ready, seq_busy, read_valid, write_ready, ring_out_valid);
    end
  endtask

  initial begin
    // Both resets fall shortly after power-on, so that the synchronizers see
    // an edge, and are held over several edges of both clocks.
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.9;
    check_known("while in reset");
    #40.0;
    check_known("while in reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // After both synchronizers have released, then for a while
    #30.0;
    released = 1'b1;
    repeat (50) begin
      #1.176;
      check_known("after reset");
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d samples with unknown control outputs", errors);
    $finish;
  end

endmodule
