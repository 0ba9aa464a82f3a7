// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a random pattern through every scan chain
// ----------------------------------------------------------------------------

module scan_shift_tb #(
  parameter int CHAINS = 21
);

  localparam int CYCLES = 1024;

  logic              core_clk   = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected and read as 0.
  vrf_lane dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  int                length   [CHAINS];
  int                passed = 0;
  int                failed = 0;

  // Bit t of scan_out is the bit sent length cycles earlier, inverted once
  // for every flop, since each scan flop drives the next from its QN.
  function automatic int matched_bits(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay + 1; cycle < CYCLES; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) return -1;
      count++;
    end
    return count;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL chain %0d: no expected length given", chain);
        $finish;
      end
    end

    // Drive while both clocks are low, and sample before the next edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      received[cycle] = scan_out;
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      #5;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit invert = length[chain][0];
      automatic int checked = matched_bits(chain, length[chain], invert);
      if (checked > 0) begin
        $display("pass chain %2d: %0d flops, %0d bits out %s after %0d cycles", chain, length[chain], checked,
                 invert ? "inverted" : "true", length[chain]);
        passed++;
      end else begin
        automatic int found = -1;
        automatic bit found_invert = 1'b0;
        for (int delay = 1; delay < CYCLES - 64 && found < 0; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (found < 0 && matched_bits(chain, delay, polarity[0]) > 0) begin
              found = delay;
              found_invert = polarity[0];
            end
          end
        end
        if (found < 0) begin
          $display("FAIL chain %2d: %0d flops expected, no delay reproduces the pattern", chain, length[chain]);
        end else begin
          $display("FAIL chain %2d: %0d flops expected, pattern out %s after %0d cycles", chain, length[chain],
                   found_invert ? "inverted" : "true", found);
        end
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
