// ----------------------------------------------------------------------------
// ring_node_tb.sv
// Unit test of the ring node, crossing and control registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_node_tb;

  localparam logic [5:0] NODE = 6'd9;

  typedef struct packed {
    logic        valid;
    logic        resp;
    logic        write;
    logic        error;
    logic [5:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } packet_t;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        core_active_ring;
  packet_t     ring_in = '0;
  packet_t     ring_out;
  logic        csr_request;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_write_data;
  logic [31:0] csr_read_data;
  logic        csr_error;
  logic [5:0]  busy = 6'h2A;
  logic        idle = 1'b1;
  logic [4:0]  event_access = '0;
  logic [3:0]  event_conflict = '0;
  logic [3:0]  event_chain = '0;

  packet_t     seen [$];
  int          ring_cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          reset_errors = 0;
  int          reset_answers = 0;

  // --------------------------------------------------------------------------
  // Design under test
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

  vrf_reset_sync u_core_flag_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_active_ring)
  );

  vrf_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_active    (core_active_ring),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in.valid),
    .ring_in_resp   (ring_in.resp),
    .ring_in_write  (ring_in.write),
    .ring_in_error  (ring_in.error),
    .ring_in_node   (ring_in.node),
    .ring_in_addr   (ring_in.addr),
    .ring_in_data   (ring_in.data),
    .ring_out_valid (ring_out.valid),
    .ring_out_resp  (ring_out.resp),
    .ring_out_write (ring_out.write),
    .ring_out_error (ring_out.error),
    .ring_out_node  (ring_out.node),
    .ring_out_addr  (ring_out.addr),
    .ring_out_data  (ring_out.data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .csr_request    (csr_request),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_write_data (csr_write_data),
    .csr_read_data  (csr_read_data),
    .csr_error      (csr_error)
  );

  vrf_csr u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (1'b0),
    .request        (csr_request),
    .write          (csr_write),
    .addr           (csr_addr),
    .write_data     (csr_write_data),
    .read_data      (csr_read_data),
    .error          (csr_error),
    .busy           (busy),
    .idle           (idle),
    .event_access   (event_access),
    .event_conflict (event_conflict),
    .event_chain    (event_chain)
  );

  // The core clock can be slowed below the ring clock to check the handshake
  // without the margin of the usual clock ratio.
  real core_half_ns = 0.588;

  initial begin
    void'($value$plusargs("core_half_ns=%f", core_half_ns));
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  always #5 ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Ring monitor
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // samples 2 ns after the rising edge, apart from the stimulus at the falling edge
  always @(posedge ring_clk) begin
    #2;
    if (ring_out.valid === 1'b1) begin
      seen.push_back(ring_out);
    end
    if (!ring_rst_sync_n && ring_out.valid !== 1'b0) begin
      $display("ERROR: ring valid high in ring reset");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic check(input logic condition, input string text);
    checks++;
    if (!condition) begin
      $display("ERROR at ring cycle %0d: %s", ring_cycle, text);
      errors++;
    end
  endtask

  function automatic packet_t request(input logic write, input logic [5:0] node, input logic [7:0] addr, input logic [31:0] data);
    packet_t result;
    result       = '0;
    result.valid = 1'b1;
    result.write = write;
    result.node  = node;
    result.addr  = addr;
    result.data  = data;
    return result;
  endfunction

  // drives one packet for one ring cycle, starting at a falling edge
  task automatic put(input packet_t packet);
    @(negedge ring_clk);
    ring_in = packet;
    @(negedge ring_clk);
    ring_in = '0;
  endtask

  // With loop set, a request for this node that passes unchanged is put back
  // on the ring, as the ring itself would bring it round.
  task automatic wait_response(output packet_t response, input int limit, input bit loop = 1'b0);
    packet_t again;
    response = '0;
    for (int i = 0; i < limit; i++) begin
      @(negedge ring_clk);
      ring_in = '0;
      foreach (seen[k]) begin
        if (seen[k].resp && seen[k].node == NODE) begin
          response = seen[k];
          seen.delete(k);
          return;
        end
      end
      if (loop) begin
        foreach (seen[k]) begin
          if (!seen[k].resp && seen[k].node == NODE) begin
            again = seen[k];
            seen.delete(k);
            ring_in = again;
            break;
          end
        end
      end
    end
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data, output packet_t response);
    seen.delete();
    put(request(write, NODE, addr, data));
    wait_response(response, 200, 1'b1);
    check(response.valid, $sformatf("no response to address %h", addr));
    check(response.write == write && response.addr == addr, "response fields not copied");
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value);
    packet_t response;
    access(1'b0, addr, 32'hDEAD_BEEF, response);
    check(!response.error, $sformatf("error reading %h", addr));
    check(response.data == value, $sformatf("read %h gave %h, expected %h", addr, response.data, value));
  endtask

  task automatic write_ok(input logic [7:0] addr, input logic [31:0] value);
    packet_t response;
    access(1'b1, addr, value, response);
    check(!response.error, $sformatf("error writing %h", addr));
    check(response.data == 32'd0, "write response data not 0");
  endtask

  // --------------------------------------------------------------------------
  // Event source
  // --------------------------------------------------------------------------

  logic events_on = 1'b0;
  int   write_cycle = -1;
  int   core_cycle = 0;
  int   events_after_write = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (csr_request && csr_write && csr_addr == 8'h02) begin
      events_after_write <= 1;
    end else if (event_access != 0) begin
      events_after_write <= events_after_write + 1;
    end
  end

  logic events_random = 1'b0;

  always @(negedge core_clk) begin
    if (events_random) begin
      event_access   <= 5'($urandom_range(16));
      event_conflict <= 4'($urandom_range(15));
      event_chain    <= 4'($urandom);
    end else begin
      event_access   <= events_on ? 5'd1 : 5'd0;
      event_conflict <= events_on ? 4'd3 : 4'd0;
      event_chain    <= events_on ? 4'd15 : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Register accesses carried out
  // --------------------------------------------------------------------------

  logic control_expected = 1'b0;
  int   executed = 0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      control_expected <= 1'b0;
    end else if (csr_request) begin
      executed <= executed + 1;
      if (csr_write && csr_addr == 8'h00) begin
        control_expected <= csr_write_data[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter reference
  // --------------------------------------------------------------------------

  // The counters are compared in every core cycle, so that a read in the
  // cycle of a carry into the upper half is covered too.
  logic [2:0][31:0] counter_expected = '0;
  logic [2:0][4:0]  step_expected = '0;
  logic             enable_expected = 1'b0;
  int               counter_checks = 0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      counter_expected <= '0;
      step_expected    <= '0;
      enable_expected  <= 1'b0;
    end else begin
      step_expected[0] <= enable_expected ? event_access : 5'd0;
      step_expected[1] <= enable_expected ? {1'b0, event_conflict} : 5'd0;
      step_expected[2] <= enable_expected ? {1'b0, event_chain} : 5'd0;
      if (csr_request && csr_write && csr_addr == 8'h00) begin
        enable_expected <= csr_write_data[0];
      end
      for (int c = 0; c < 3; c++) begin
        if (csr_request && csr_write && csr_addr == 8'(c + 2)) begin
          counter_expected[c] <= csr_write_data;
        end else begin
          counter_expected[c] <= counter_expected[c] + 32'(step_expected[c]);
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_sync_n) begin
      for (int c = 0; c < 3; c++) begin
        counter_checks++;
        if (u_csr.counter_value[c] !== counter_expected[c]) begin
          $display("ERROR: counter %0d holds %h, expected %h", c, u_csr.counter_value[c], counter_expected[c]);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  packet_t response;
  packet_t other;
  int      start_cycle;
  int      count;

  initial begin
    repeat (3) @(negedge ring_clk);
    check(ring_out.valid === 1'b0, "ring valid during reset");

    // a packet in the first ring cycle after the release is forwarded
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    wait (ring_rst_sync_n === 1'b1);
    @(negedge ring_clk);
    other       = request(1'b0, NODE + 6'd1, 8'h33, 32'h1234_5678);
    ring_in     = other;
    start_cycle = ring_cycle;
    seen.delete();
    @(negedge ring_clk);
    ring_in = '0;
    check(seen.size() == 1 && seen[0] == other, "first packet after ring reset not forwarded in one cycle");

    // register reads and writes
    wait (core_active_ring === 1'b1);
    repeat (4) @(negedge ring_clk);
    read_expect(8'h00, 32'd0);
    read_expect(8'h01, 32'h6A);
    write_ok(8'h00, 32'hFFFF_FFFF);
    read_expect(8'h00, 32'd1);
    write_ok(8'h01, 32'hFFFF_FFFF);
    read_expect(8'h01, 32'h6A);
    write_ok(8'h02, 32'hCAFE_0001);
    write_ok(8'h03, 32'hCAFE_0002);
    write_ok(8'h04, 32'hCAFE_0003);
    read_expect(8'h02, 32'hCAFE_0001);
    read_expect(8'h03, 32'hCAFE_0002);
    read_expect(8'h04, 32'hCAFE_0003);

    // unmapped addresses answer with an error and change nothing
    access(1'b1, 8'h05, 32'h0, response);
    check(response.error && response.data == 0, "no error for address 05");
    access(1'b0, 8'hFF, 32'h0, response);
    check(response.error && response.data == 0, "no error for address FF");
    access(1'b1, 8'h80, 32'h0, response);
    check(response.error, "no error for address 80");
    read_expect(8'h00, 32'd1);

    // counters add events while COUNT_EN is set
    write_ok(8'h02, 32'd0);
    write_ok(8'h03, 32'd0);
    write_ok(8'h04, 32'd0);
    @(negedge core_clk);
    events_on = 1'b1;
    repeat (100) @(negedge core_clk);
    events_on = 1'b0;
    repeat (10) @(negedge core_clk);
    read_expect(8'h02, 32'd100);
    read_expect(8'h03, 32'd300);
    read_expect(8'h04, 32'd1500);

    // a write wins over the events of its cycle, later events add
    events_on = 1'b1;
    write_ok(8'h02, 32'h0010_0000);
    repeat (37) @(negedge core_clk);
    events_on = 1'b0;
    repeat (10) @(negedge core_clk);
    read_expect(8'h02, 32'h0010_0000 + 32'(events_after_write));
    check(events_after_write > 37, "too few events after the counter write");

    // counters hold while COUNT_EN is clear, and wrap
    write_ok(8'h00, 32'd0);
    write_ok(8'h03, 32'hFFFF_FFFE);
    events_on = 1'b1;
    repeat (50) @(negedge core_clk);
    events_on = 1'b0;
    read_expect(8'h03, 32'hFFFF_FFFE);
    write_ok(8'h00, 32'd1);
    @(negedge core_clk);
    events_on = 1'b1;
    repeat (2) @(negedge core_clk);
    events_on = 1'b0;
    repeat (10) @(negedge core_clk);
    read_expect(8'h03, 32'd4);

    // random events across several carries into the upper halves, with a
    // write while they run
    write_ok(8'h00, 32'd1);
    write_ok(8'h02, 32'h0001_F000);
    events_random = 1'b1;
    repeat (6000) @(negedge core_clk);
    write_ok(8'h04, 32'hFFFF_F800);
    repeat (6000) @(negedge core_clk);
    events_random = 1'b0;
    repeat (10) @(negedge core_clk);
    read_expect(8'h04, counter_expected[2]);
    check(counter_expected[0] > 32'h0002_0000 && counter_expected[2] < 32'h0001_0000, "counters did not carry");

    // packets for other nodes and responses pass unchanged after one cycle
    seen.delete();
    for (int i = 0; i < 20; i++) begin
      @(negedge ring_clk);
      ring_in       = request(i[0], 6'(i), 8'(i * 7), {$urandom});
      ring_in.valid = (i % 5 != 4);
      ring_in.resp  = (i % 3 == 0);
      if (ring_in.node == NODE && !ring_in.resp) begin
        ring_in.node = NODE + 6'd2;
      end
      other = ring_in;
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (other.valid) begin
        check(seen.size() == 1 && seen[0] == other, "packet not forwarded unchanged");
      end else begin
        check(seen.size() == 0, "empty slot not kept empty");
      end
      seen.delete();
      ring_in = '0;
    end

    // a request while the node holds one passes unchanged
    seen.delete();
    @(negedge ring_clk);
    ring_in = request(1'b0, NODE, 8'h00, 32'h0);
    @(negedge ring_clk);
    other   = request(1'b0, NODE, 8'h01, 32'h0);
    ring_in = other;
    @(negedge ring_clk);
    ring_in = '0;
    check(seen.size() == 1 && seen[0] == other, "second request to the node not passed on");
    seen.delete();
    wait_response(response, 200);
    check(response.valid && !response.error && response.addr == 8'h00 && response.data == 32'd1, "first request not answered");

    // a request in the cycle after a response is taken
    for (int i = 0; i < 4; i++) begin
      seen.delete();
      put(request(1'b0, NODE, 8'h01, 32'h0));
      wait_response(response, 200);
      check(response.valid, "no response before the back-to-back request");
      other   = request(1'b0, NODE, 8'h00, 32'h0);
      ring_in = other;
      @(negedge ring_clk);
      ring_in = '0;
      @(negedge ring_clk);
      check(seen.size() == 0, "request after a response not taken");
      wait_response(response, 200);
      check(response.valid && response.data == 32'd1, "request after a response not answered");
    end

    // a request and a response arriving in the slots after a take
    seen.delete();
    put(request(1'b0, NODE, 8'h00, 32'h0));
    count = 0;
    for (int i = 0; i < 30; i++) begin
      @(negedge ring_clk);
      ring_in      = request(1'b0, NODE + 6'd1, 8'(i), 32'(i));
      ring_in.resp = i[0];
    end
    @(negedge ring_clk);
    ring_in = '0;
    foreach (seen[k]) begin
      if (seen[k].resp && seen[k].node == NODE) begin
        count++;
      end
    end
    check(count == 0, "response inserted into a full ring");
    check(seen.size() == 30, "packets lost on a full ring");
    wait_response(response, 200);
    check(response.valid && response.data == 32'd1, "response not sent after the ring emptied");

    // a request during core reset gets an error in place
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    seen.delete();
    @(negedge ring_clk);
    ring_in = request(1'b1, NODE, 8'h00, 32'h1);
    @(negedge ring_clk);
    ring_in = request(1'b0, NODE, 8'h02, 32'h0);
    @(negedge ring_clk);
    ring_in = '0;
    check(seen.size() == 2, "in-place answers missing");
    if (seen.size() == 2) begin
      check(seen[0].resp && seen[0].error && seen[0].write && seen[0].addr == 8'h00 && seen[0].node == NODE && seen[0].data == 0, "bad in-place error");
      check(seen[1].resp && seen[1].error && !seen[1].write && seen[1].addr == 8'h02, "bad second in-place error");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (core_active_ring === 1'b1);
    @(negedge ring_clk);
    read_expect(8'h00, 32'd0);
    read_expect(8'h02, 32'd0);

    // core reset at each point of a write handshake: an error response means
    // that nothing was carried out, a good one that the write was carried out
    // once, before the reset or after it
    for (int delay = 0; delay < 120; delay += (delay < 12) ? 1 : 4) begin
      write_ok(8'h00, 32'd0);
      seen.delete();
      count = executed;
      put(request(1'b1, NODE, 8'h00, 32'd1));
      repeat (delay) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (3 + delay % 16) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_response(response, 200);
      check(response.valid, $sformatf("no response with core reset after %0d core cycles", delay));
      check(executed - count == (response.error ? 0 : 1), $sformatf("response error %b after %0d accesses", response.error, executed - count));
      if (response.error) begin
        reset_errors++;
      end else begin
        reset_answers++;
      end
      wait (core_active_ring === 1'b1);
      @(negedge ring_clk);
      read_expect(8'h00, {31'd0, control_expected});
    end
    check(reset_errors > 3 && reset_answers > 3, $sformatf("core reset gave %0d errors and %0d answers", reset_errors, reset_answers));

    // The ring reset cases rely on a ring reset outlasting the core side's
    // synchronizer, so they run only with the core clock above twice the ring
    // clock, as the lane has it.
    if (core_half_ns * 4.0 < 10.0) begin
      // ring reset at each point of a write handshake: the core completes it
      for (int delay = 0; delay < 12; delay++) begin
        write_ok(8'h00, 32'd0);
        seen.delete();
        put(request(1'b1, NODE, 8'h00, 32'd1));
        repeat (delay) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait (ring_rst_sync_n === 1'b1);

        // a read in the first cycle after the release gets its own answer
        @(negedge ring_clk);
        seen.delete();
        ring_in = request(1'b0, NODE, 8'h01, 32'h0);
        wait_response(response, 200, 1'b1);
        check(response.valid && !response.error && response.addr == 8'h01 && response.data == 32'h6A,
              $sformatf("read after a ring reset at %0d cycles answered %h", delay, response.data));
        count = 0;
        repeat (8) @(negedge ring_clk);
        foreach (seen[k]) begin
          if (seen[k].resp && seen[k].node == NODE) begin
            count++;
          end
        end
        check(count == 0, "extra response after a ring reset");
        check(control_expected == (delay >= 1), "ring reset did not leave a seen request to complete");
        read_expect(8'h00, {31'd0, control_expected});
      end

      // a request in the first ring cycle after a ring reset is taken
      write_ok(8'h00, 32'd0);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait (ring_rst_sync_n === 1'b1);
      seen.delete();
      @(negedge ring_clk);
      ring_in = request(1'b1, NODE, 8'h00, 32'd1);
      @(negedge ring_clk);
      ring_in = '0;
      check(seen.size() == 0, "request after ring reset not taken");
      wait_response(response, 200);
      check(response.valid && !response.error, "request after ring reset not answered");
      read_expect(8'h00, 32'd1);
    end else begin
      $display("ring reset cases skipped with a core clock below twice the ring clock");
    end

    $display("%0d checks and %0d counter comparisons, %0d errors", checks, counter_checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
