// ----------------------------------------------------------------------------
// skew_buffer_tb.sv
// Unit test of the skew buffer at one depth
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module skew_buffer_tb #(
  parameter int SKEW_DEPTH = 4
);

  localparam int CAPACITY = SKEW_DEPTH + 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        xbar_valid = 1'b0;
  logic [63:0] xbar_data = '0;
  logic        bypass_valid = 1'b0;
  logic [63:0] bypass_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        take;

  logic [63:0] expected [$];
  logic [63:0] next_element = 64'h1000;
  int          held = 0;
  int          taken = 0;
  int          pairs = 0;
  int          full = 0;
  int          errors = 0;

  vrf_skew_buffer #(
    .SKEW_DEPTH (SKEW_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .xbar_valid   (xbar_valid),
    .xbar_data    (xbar_data),
    .bypass_valid (bypass_valid),
    .bypass_data  (bypass_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .take         (take)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (take) begin
      if (expected.size() == 0) begin
        $display("ERROR depth %0d: take with nothing expected", SKEW_DEPTH);
        errors++;
      end else if (out_data !== expected[0]) begin
        $display("ERROR depth %0d: got %h, expected %h", SKEW_DEPTH, out_data, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      taken++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Words arrive up to the capacity counted as the scheduler's credits do,
  // with the edge's own take included, so the entries fill to the last one.
  task automatic drive(input int cycles, input int ready_percent, input int load_percent);
    int room;
    int choice;
    repeat (cycles) begin
      @(negedge clk);
      out_ready    = ($urandom_range(99) < ready_percent);
      room         = CAPACITY - held + ((out_valid && out_ready) ? 1 : 0);
      xbar_valid   = 1'b0;
      bypass_valid = 1'b0;
      choice       = $urandom_range(3);
      if ($urandom_range(99) >= load_percent) begin
        choice = 0;
      end
      if (choice == 3 && room < 2) begin
        choice = 1 + $urandom_range(1);
      end
      if (room < 1) begin
        choice = 0;
      end
      if (choice == 1 || choice == 3) begin
        xbar_valid = 1'b1;
        xbar_data  = next_element;
        expected.push_back(next_element);
        next_element++;
      end
      if (choice == 2 || choice == 3) begin
        bypass_valid = 1'b1;
        bypass_data  = next_element;
        expected.push_back(next_element);
        next_element++;
      end
      if (choice == 3) begin
        pairs++;
      end
      held = held + (xbar_valid ? 1 : 0) + (bypass_valid ? 1 : 0) - ((out_valid && out_ready) ? 1 : 0);
      if (held == CAPACITY) begin
        full++;
      end
    end
    @(negedge clk);
    xbar_valid   = 1'b0;
    bypass_valid = 1'b0;
  endtask

  task automatic drain();
    out_ready = 1'b1;
    repeat (2 * CAPACITY + 4) @(negedge clk);
    held = 0;
    if (expected.size() != 0) begin
      $display("ERROR depth %0d: %0d words left after drain", SKEW_DEPTH, expected.size());
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $display("ERROR depth %0d: valid during reset", SKEW_DEPTH);
      errors++;
    end
    rst_n = 1'b1;

    // full rate, random stalls, then a consumer that rarely takes
    drive(400, 100, 100);
    drive(2000, 60, 80);
    drive(2000, 15, 100);
    drain();

    // reset in mid-traffic
    drive(50, 30, 100);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0) begin
      $display("ERROR depth %0d: valid not dropped at reset", SKEW_DEPTH);
      errors++;
    end
    expected.delete();
    held = 0;
    repeat (2) @(negedge clk);

    // pair in the first cycle after reset
    rst_n        = 1'b1;
    out_ready    = 1'b1;
    xbar_valid   = 1'b1;
    xbar_data    = 64'hA0;
    bypass_valid = 1'b1;
    bypass_data  = 64'hA1;
    expected.push_back(64'hA0);
    expected.push_back(64'hA1);
    @(negedge clk);
    xbar_valid   = 1'b0;
    bypass_valid = 1'b0;
    drain();
    drive(1000, 50, 90);
    drain();

    if (pairs < 100 || full < 100) begin
      $display("ERROR depth %0d: only %0d pairs and %0d full cycles driven", SKEW_DEPTH, pairs, full);
      errors++;
    end
    $display("depth %0d: %0d words taken, %0d pairs, %0d full cycles, %0d errors", SKEW_DEPTH, taken, pairs, full, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
