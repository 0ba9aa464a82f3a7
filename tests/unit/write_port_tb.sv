// ----------------------------------------------------------------------------
// write_port_tb.sv
// Unit test of the write port buffer, ready and bypass
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module write_port_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        accept;
  logic        pop = 1'b0;
  logic [63:0] head_data;
  logic [63:0] bypass_data;

  logic [63:0] buffer [$];
  logic [63:0] next_element = 64'h500;
  logic [63:0] last_popped;
  logic        check_bypass = 1'b0;
  logic        transferred = 1'b0;
  int          accepted = 0;
  int          popped = 0;
  int          full = 0;
  int          errors = 0;

  vrf_write_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .accept      (accept),
    .pop         (pop),
    .head_data   (head_data),
    .bypass_data (bypass_data)
  );

  always #5 clk = ~clk;

  task automatic fail(input string text);
    $display("ERROR: %s", text);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Model and checks at each edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    transferred  <= accept;
    check_bypass <= 1'b0;
    if (rst_n) begin
      if (accept !== (in_valid & in_ready)) begin
        fail("accept is not valid and ready");
      end
      if (in_ready !== (buffer.size() < 2)) begin
        $display("ERROR: ready %b with %0d held", in_ready, buffer.size());
        errors++;
      end
      if (buffer.size() == 2) begin
        full++;
      end
      if (pop) begin
        if (buffer.size() == 0) begin
          fail("pop of an empty buffer in the test");
        end else begin
          if (head_data !== buffer[0]) begin
            $display("ERROR: head %h, expected %h", head_data, buffer[0]);
            errors++;
          end
          last_popped  <= buffer[0];
          check_bypass <= 1'b1;
          void'(buffer.pop_front());
          popped++;
        end
      end
      if (accept) begin
        buffer.push_back(in_data);
        accepted++;
      end
    end
  end

  always @(negedge clk) begin
    if (check_bypass && bypass_data !== last_popped) begin
      $display("ERROR: bypass %h, expected %h", bypass_data, last_popped);
      errors++;
    end
  end

  task automatic drive(input int cycles, input int valid_percent, input int pop_percent);
    repeat (cycles) begin
      @(negedge clk);
      if (!in_valid || transferred) begin
        in_valid = ($urandom_range(99) < valid_percent);
        in_data  = next_element;
        if (in_valid) begin
          next_element++;
        end
      end
      pop = (buffer.size() > 0) && ($urandom_range(99) < pop_percent);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (in_ready !== 1'b0) begin
      fail("ready high during reset");
    end

    // ready in the first cycle after reset
    rst_n    = 1'b1;
    in_valid = 1'b1;
    in_data  = next_element;
    next_element++;
    #1;
    if (in_ready !== 1'b1) begin
      fail("ready low in the first cycle after reset");
    end
    drive(3000, 70, 50);
    drive(1000, 100, 100);
    drive(1000, 90, 20);

    // reset in mid-traffic drops ready at once and empties the buffer
    @(negedge clk);
    rst_n = 1'b0;
    pop   = 1'b0;
    #1;
    if (in_ready !== 1'b0 || accept !== 1'b0) begin
      fail("ready or accept high after reset asserted");
    end
    buffer.delete();
    in_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    drive(2000, 60, 60);

    if (full < 100 || popped < 1000) begin
      $display("ERROR: only %0d full cycles and %0d pops", full, popped);
      errors++;
    end
    $display("%0d accepted, %0d popped, %0d full cycles, %0d errors", accepted, popped, full, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
