// ----------------------------------------------------------------------------
// bank_path_tb.sv
// Unit test of banks and crossbars with grant timing
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bank_path_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [15:0]       bank_en;
  logic [15:0]       bank_we;
  logic [15:0][6:0]  bank_addr;
  logic [15:0][3:0]  bank_wsel;
  logic [3:0][63:0]  head_data;
  logic [15:0][63:0] bank_write_data;
  logic [15:0][63:0] bank_read_data;
  logic [9:0]        rd_grant;
  logic [9:0][15:0]  rd_bank;
  logic [9:0]        port_valid;
  logic [9:0][63:0]  port_data;

  logic [63:0] model [16][128];
  logic [63:0] expected [4][10];
  logic [9:0]  expected_valid [4];
  logic [9:0][15:0] granted_bank [4];
  int          cycle = 0;
  int          reads = 0;
  int          writes = 0;
  int          errors = 0;

  vrf_write_xbar u_write_xbar (
    .head_data (head_data),
    .bank_wsel (bank_wsel),
    .bank_data (bank_write_data)
  );

  for (genvar b = 0; b < 16; b++) begin : gen_bank
    vrf_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .bank_en     (bank_en[b]),
      .bank_we     (bank_we[b]),
      .bank_addr   (bank_addr[b]),
      .write_data  (bank_write_data[b]),
      .read_data   (bank_read_data[b])
    );
  end

  vrf_read_xbar u_read_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_grant   (rd_grant),
    .rd_bank    (rd_bank),
    .bank_data  (bank_read_data),
    .port_valid (port_valid),
    .port_data  (port_data)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Grant cycle stimulus
  // --------------------------------------------------------------------------

  // In each cycle every bank gets at most one access and every port at most
  // one read. Reads granted in cycle t are checked at the read crossbar in t + 2.
  task automatic grant_cycle(input int read_percent, input int write_percent);
    logic [9:0]       port_used;
    logic [9:0]       next_grant;
    logic [9:0][15:0] next_bank;
    int               port;
    int               address;
    int               source;
    port_used  = '0;
    next_grant = '0;
    next_bank  = '0;
    bank_en    = '0;
    bank_we    = '0;
    bank_wsel  = '0;
    for (int w = 0; w < 4; w++) begin
      head_data[w] = {$urandom(), $urandom()};
    end
    for (int b = 0; b < 16; b++) begin
      address      = $urandom_range(127);
      bank_addr[b] = 7'(address);
      if ($urandom_range(99) < write_percent) begin
        source       = $urandom_range(3);
        bank_en[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_wsel[b] = 4'(1 << source);
        model[b][address] = head_data[source];
        writes++;
      end else if ($urandom_range(99) < read_percent) begin
        port = $urandom_range(9);
        if (!port_used[port]) begin
          port_used[port]       = 1'b1;
          bank_en[b]            = 1'b1;
          next_grant[port]      = 1'b1;
          next_bank[port][b]    = 1'b1;
          expected[cycle % 4][port] = model[b][address];
          reads++;
        end
      end
    end
    expected_valid[cycle % 4] = next_grant;
    granted_bank[cycle % 4]   = next_bank;
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && cycle >= 2) begin
      if (port_valid !== expected_valid[(cycle - 2) % 4]) begin
        $display("ERROR: valid %b, expected %b", port_valid, expected_valid[(cycle - 2) % 4]);
        errors++;
      end
      for (int p = 0; p < 10; p++) begin
        if (expected_valid[(cycle - 2) % 4][p] && port_data[p] !== expected[(cycle - 2) % 4][p]) begin
          $display("ERROR: port %0d word %h, expected %h", p, port_data[p], expected[(cycle - 2) % 4][p]);
          errors++;
        end
      end
    end
    expected_valid[(cycle + 2) % 4] = '0;
  end

  // scheduler registers, seen in the cycle after the grant
  always @(negedge clk) begin
    rd_grant <= expected_valid[(cycle + 3) % 4];
    rd_bank  <= granted_bank[(cycle + 3) % 4];
  end

  initial begin
    bank_en   = '0;
    bank_we   = '0;
    bank_addr = '0;
    bank_wsel = '0;
    head_data = '0;
    rd_grant  = '0;
    rd_bank   = '0;
    for (int i = 0; i < 4; i++) begin
      expected_valid[i] = '0;
      granted_bank[i]   = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // fill every word once, then mix reads and writes
    for (int a = 0; a < 128; a++) begin
      for (int b = 0; b < 16; b++) begin
        bank_addr[b] = 7'(a);
        bank_en[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_wsel[b] = 4'(1 << (b % 4));
      end
      for (int w = 0; w < 4; w++) begin
        head_data[w] = {32'(a), 32'(w)};
      end
      for (int b = 0; b < 16; b++) begin
        model[b][a] = head_data[b % 4];
      end
      @(negedge clk);
    end
    bank_en = '0;
    bank_we = '0;
    @(negedge clk);
    repeat (3000) grant_cycle(90, 10);
    repeat (3000) grant_cycle(50, 50);
    repeat (500) grant_cycle(100, 0);
    bank_en = '0;
    bank_we = '0;
    repeat (4) @(negedge clk);

    $display("%0d reads and %0d writes, %0d errors", reads, writes, errors);
    if (errors == 0 && reads > 20000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
