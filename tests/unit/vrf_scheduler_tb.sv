// ----------------------------------------------------------------------------
// vrf_scheduler_tb.sv
// Directed unit test of the slot scheduler
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vrf_scheduler_tb;

  import vrf_pkg::*;

  localparam int CYCLES  = 30000;
  localparam int CREDITS = 5;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             seq_cmd_valid = 1'b0;
  logic             seq_cmd_ready;
  logic [2:0]       seq_cmd_pipe = '0;
  logic [4:0]       seq_cmd_src_a = '0;
  logic [4:0]       seq_cmd_src_b = '0;
  logic [4:0]       seq_cmd_src_c = '0;
  logic [2:0]       seq_cmd_read_en = '0;
  logic [4:0]       seq_cmd_dst = '0;
  logic             seq_cmd_write_en = 1'b0;
  logic [6:0]       seq_cmd_count = '0;
  logic [5:0]       seq_busy;
  logic [9:0]       port_take = '0;
  logic [3:0]       wport_accept = '0;
  logic [15:0]      bank_en;
  logic [15:0]      bank_we;
  logic [15:0][6:0] bank_addr;
  logic [15:0][3:0] bank_wsel;
  logic [3:0]       wport_pop;
  logic [9:0]       rd_grant;
  logic [9:0][15:0] rd_bank;
  logic [9:0]       byp_take;
  logic [9:0][3:0]  byp_src;
  logic             idle;
  logic [4:0]       event_access;
  logic [3:0]       event_conflict;
  logic [3:0]       event_chain;

  vrf_scheduler #(.SKEW_DEPTH(4)) dut (.*);

  always #0.588 clk = ~clk;

  // --------------------------------------------------------------------------
  // Cycle log
  // --------------------------------------------------------------------------

  int               cycle = 0;
  int               errors = 0;
  int               c0;
  int               c1;
  int               first;
  logic [15:0]      en_log    [CYCLES];
  logic [15:0]      we_log    [CYCLES];
  logic [15:0][6:0] addr_log  [CYCLES];
  logic [9:0]       grant_log [CYCLES];
  logic [9:0][15:0] gbank_log [CYCLES];
  logic [9:0]       byp_log   [CYCLES];
  logic [9:0][3:0]  bsrc_log  [CYCLES];
  logic [3:0]       conf_log  [CYCLES];
  logic [3:0]       chain_log [CYCLES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Port models
  // --------------------------------------------------------------------------

  // Read ports see a bank word three cycles after its grant and a bypass word
  // two cycles after. Write ports hold two elements behind a registered ready.
  int         take_from [10];
  int         take_once [10];
  int         arrivals  [10][CYCLES];
  int         available [10];
  int         occupancy [4];
  logic [3:0] wready;

  // Under Verilator 5.046, push_back loses entries when the queue is picked
  // from an array by a variable index, so the lists are plain-array FIFOs.
  localparam int FIFOS = 40;
  localparam int DEPTH = 4096;

  localparam int F_READ   = 0;
  localparam int F_TAKE   = 10;
  localparam int F_WRITE  = 20;
  localparam int F_DUE    = 24;
  localparam int F_VALUE  = 28;
  localparam int F_BUFFER = 32;
  localparam int F_CURSOR = 36;

  int fifo_data [FIFOS][DEPTH];
  int fifo_head [FIFOS];
  int fifo_tail [FIFOS];

  function automatic void fifo_push(input int f, input int value);
    fifo_data[f][fifo_tail[f] % DEPTH] = value;
    fifo_tail[f]++;
  endfunction

  function automatic int fifo_pop(input int f);
    fifo_head[f]++;
    return fifo_data[f][(fifo_head[f] - 1) % DEPTH];
  endfunction

  function automatic int fifo_front(input int f);
    return fifo_data[f][fifo_head[f] % DEPTH];
  endfunction

  function automatic int fifo_size(input int f);
    return fifo_tail[f] - fifo_head[f];
  endfunction

  function automatic void fifo_clear();
    for (int f = 0; f < FIFOS; f++) begin
      fifo_head[f] = 0;
      fifo_tail[f] = 0;
    end
  endfunction

  task automatic clear_models();
    for (int p = 0; p < 10; p++) begin
      available[p] = 0;
      for (int c = 0; c < CYCLES; c++) begin
        arrivals[p][c] = 0;
      end
    end
    fifo_clear();
    for (int w = 0; w < 4; w++) begin
      occupancy[w] = 0;
    end
    wready = '1;
    for (int p = 0; p < 10; p++) begin
      take_from[p] = 0;
      take_once[p] = -1;
    end
  endtask

  always @(negedge clk) begin
    en_log[cycle]   = bank_en;
    we_log[cycle]   = bank_we;
    addr_log[cycle] = bank_addr;
    if (cycle > 0) begin
      grant_log[cycle-1] = rd_grant;
      gbank_log[cycle-1] = rd_bank;
      byp_log[cycle-1]   = byp_take;
      bsrc_log[cycle-1]  = byp_src;
    end
    conf_log[cycle]  = event_conflict;
    chain_log[cycle] = event_chain;
    for (int p = 0; p < 10; p++) begin
      if (rd_grant[p]) begin
        arrivals[p][cycle+2] += 1;
      end
      if (byp_take[p]) begin
        arrivals[p][cycle+1] += 1;
      end
      available[p] += arrivals[p][cycle];
      port_take[p] = (cycle >= take_from[p] || cycle == take_once[p]) && available[p] > 0;
      if (port_take[p]) begin
        available[p] -= 1;
      end
    end
    for (int w = 0; w < 4; w++) begin
      wport_accept[w] = wready[w] && fifo_size(F_DUE + w) > 0 && fifo_front(F_DUE + w) <= cycle;
      if (wport_accept[w]) begin
        void'(fifo_pop(F_DUE + w));
      end
      occupancy[w] += int'(wport_accept[w]) - int'(wport_pop[w]);
      if (occupancy[w] < 0) begin
        errors++;
        $display("ERROR cycle %0d: write port %0d popped an empty buffer", cycle, w);
      end
      wready[w] = occupancy[w] <= 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic reset();
    @(negedge clk);
    rst_n = 1'b0;
    clear_models();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic send(input logic [2:0] pipe, input logic [4:0] a, input logic [4:0] b,
                      input logic [4:0] c, input logic [2:0] read_en, input logic [4:0] dst,
                      input logic write_en, input logic [6:0] count, output int accepted);
    seq_cmd_valid    = 1'b1;
    seq_cmd_pipe     = pipe;
    seq_cmd_src_a    = a;
    seq_cmd_src_b    = b;
    seq_cmd_src_c    = c;
    seq_cmd_read_en  = read_en;
    seq_cmd_dst      = dst;
    seq_cmd_write_en = write_en;
    seq_cmd_count    = count;
    while (!seq_cmd_ready) begin
      @(negedge clk);
    end
    accepted = cycle;
    @(negedge clk);
    seq_cmd_valid = 1'b0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int bank_of(input logic [15:0] onehot);
    for (int b = 0; b < 16; b++) begin
      if (onehot[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(idle, "scheduler did not return to idle");
    repeat (2) @(negedge clk);
  endtask


  // --------------------------------------------------------------------------
  // Random run: reference model and scoreboard
  // --------------------------------------------------------------------------

  // Values are distinct per register element and per write, so that every
  // read shows which write it saw.
  localparam int COMMANDS = 400;

  logic             random_run = 1'b0;
  logic [2:0]       cmd_pipe  [COMMANDS];
  logic [2:0][4:0]  cmd_reg   [COMMANDS];
  logic [2:0]       cmd_en    [COMMANDS];
  logic [4:0]       cmd_dst   [COMMANDS];
  logic             cmd_wen   [COMMANDS];
  int               cmd_count [COMMANDS];
  int               expected  [COMMANDS][3][64];
  int               golden    [32][64];
  int               mem       [16][128];
  int               read_element [10];
  int               take_element [10];
  int               taken     [COMMANDS][3];
  int               write_element [4];
  int               popped    [4];
  int               emitted   [3];
  int               last_due  [4];
  int               outstanding [10];
  int               commands_sent = 0;
  int               reads_checked = 0;
  int               bypasses_seen = 0;
  int               conflicts_seen = 0;

  function automatic int initial_value(input int register, input int element);
    return -(register * 64 + element + 1);
  endfunction

  function automatic int written_value(input int command, input int element);
    return command * 100 + element + 1;
  endfunction

  function automatic int write_port_of(input logic [2:0] pipe);
    return (pipe == PIPE_LOAD) ? W_LOAD : int'(pipe);
  endfunction

  function automatic logic has_write(input int k);
    return cmd_wen[k] && (cmd_pipe[k] <= PIPE_ALU || cmd_pipe[k] == PIPE_LOAD);
  endfunction

  task automatic clear_reference();
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 64; i++) begin
        golden[r][i] = initial_value(r, i);
        mem[(r + i) % 16][4 * r + i / 16] = initial_value(r, i);
      end
    end
    for (int p = 0; p < 10; p++) begin
      read_element[p] = 0;
      take_element[p] = 0;
      outstanding[p]  = 0;
    end
    for (int w = 0; w < 4; w++) begin
      write_element[w] = 0;
      last_due[w] = 0;
    end
    for (int q = 0; q < 3; q++) begin
      emitted[q] = 0;
    end
  endtask

  // command k accepted: reads see every earlier write and no later one
  task automatic accepted_command(input int k, input int now);
    int port;
    if (cmd_pipe[k] > PIPE_LOAD) begin
      return;
    end
    for (int q = 0; q < 3; q++) begin
      taken[k][q] = 0;
      if (cmd_en[k][q]) begin
        port = (cmd_pipe[k] <= PIPE_FMA1) ? 3 * int'(cmd_pipe[k]) + q
             : (cmd_pipe[k] == PIPE_ALU) ? R_ALU_A + q
             : (cmd_pipe[k] == PIPE_MASK) ? R_MASK : R_STORE;
        fifo_push(F_READ + port, k);
        fifo_push(F_TAKE + port, k);
        for (int i = 0; i < cmd_count[k]; i++) begin
          expected[k][q][i] = golden[cmd_reg[k][q]][i];
        end
      end
    end
    if (cmd_pipe[k] <= PIPE_ALU) begin
      fifo_push(F_CURSOR + int'(cmd_pipe[k]), k);
    end
    if (has_write(k)) begin
      fifo_push(F_WRITE + write_port_of(cmd_pipe[k]), k);
      for (int i = 0; i < cmd_count[k]; i++) begin
        golden[cmd_dst[k]][i] = written_value(k, i);
      end
    end
    if (has_write(k) && cmd_pipe[k] == PIPE_LOAD) begin
      for (int i = 0; i < cmd_count[k]; i++) begin
        last_due[W_LOAD] = ((last_due[W_LOAD] > now) ? last_due[W_LOAD] : now) + $urandom_range(0, 3);
        fifo_push(F_DUE + W_LOAD, last_due[W_LOAD]);
        fifo_push(F_VALUE + W_LOAD, written_value(k, i));
      end
    end
  endtask

  // reads of the last cycle, against the memory before this cycle's writes
  task automatic check_reads();
    int k;
    int q;
    int e;
    int b;
    int a;
    int value;
    for (int p = 0; p < 10; p++) begin
      if (rd_grant[p] || byp_take[p]) begin
        outstanding[p]++;
        if (fifo_size(F_READ + p) == 0) begin
          check(1'b0, $sformatf("port %0d read with no stream", p));
          continue;
        end
        k = fifo_front(F_READ + p);
        q = (cmd_pipe[k] <= PIPE_FMA1) ? p % 3 : (cmd_pipe[k] == PIPE_ALU) ? p - R_ALU_A : 0;
        e = read_element[p];
        if (rd_grant[p]) begin
          b = bank_of(rd_bank[p]);
          a = addr_log[cycle-1][b];
          value = mem[b][a];
          check(b == (cmd_reg[k][q] + e) % 16 && a == 4 * cmd_reg[k][q] + e / 16,
                $sformatf("port %0d element %0d read at bank %0d address %0d", p, e, b, a));
        end else begin
          value = popped[bank_of({12'd0, byp_src[p]})];
          bypasses_seen++;
        end
        check(value == expected[k][q][e],
              $sformatf("port %0d command %0d element %0d read %0d, expected %0d", p, k, e, value, expected[k][q][e]));
        reads_checked++;
        read_element[p]++;
        if (read_element[p] == cmd_count[k]) begin
          void'(fifo_pop(F_READ + p));
          read_element[p] = 0;
        end
      end
    end
  endtask

  // writes of this cycle
  task automatic apply_writes();
    int k;
    int b;
    for (int w = 0; w < 4; w++) begin
      if (wport_pop[w]) begin
        b = -1;
        for (int j = 0; j < 16; j++) begin
          if (bank_wsel[j][w]) begin
            b = j;
          end
        end
        if (fifo_size(F_BUFFER + w) == 0 || fifo_size(F_WRITE + w) == 0 || b < 0) begin
          check(1'b0, $sformatf("write port %0d popped with nothing to write", w));
          continue;
        end
        k = fifo_front(F_WRITE + w);
        popped[w] = fifo_pop(F_BUFFER + w);
        check(popped[w] == written_value(k, write_element[w]), $sformatf("write port %0d wrote a value out of order", w));
        check(b == (cmd_dst[k] + write_element[w]) % 16 && bank_addr[b] == 7'(4 * cmd_dst[k] + write_element[w] / 16),
              $sformatf("write port %0d element %0d at bank %0d address %0d", w, write_element[w], b, bank_addr[b]));
        mem[b][bank_addr[b]] = popped[w];
        write_element[w]++;
        if (write_element[w] == cmd_count[k]) begin
          void'(fifo_pop(F_WRITE + w));
          write_element[w] = 0;
        end
      end
    end
  endtask

  // pipes take operands, then return one result a cycle, in command order
  task automatic run_pipes();
    int k;
    int q;
    int done;
    for (int p = 0; p < 8; p++) begin
      if (port_take[p]) begin
        outstanding[p]--;
        k = fifo_front(F_TAKE + p);
        q = (p < 6) ? p % 3 : p - R_ALU_A;
        taken[k][q]++;
        take_element[p]++;
        if (take_element[p] == cmd_count[k]) begin
          void'(fifo_pop(F_TAKE + p));
          take_element[p] = 0;
        end
      end
    end
    for (int p = 8; p < 10; p++) begin
      if (port_take[p]) begin
        outstanding[p]--;
      end
    end
    for (int pipe = 0; pipe < 3; pipe++) begin
      if (fifo_size(F_CURSOR + pipe) > 0) begin
        k = fifo_front(F_CURSOR + pipe);
        done = 64;
        for (int j = 0; j < 3; j++) begin
          if (cmd_en[k][j] && taken[k][j] < done) begin
            done = taken[k][j];
          end
        end
        if (emitted[pipe] < done) begin
          if (has_write(k)) begin
            last_due[pipe] = ((last_due[pipe] > cycle) ? last_due[pipe] : cycle)
                             + ((pipe == 2) ? LATENCY_ALU : LATENCY_FMA) + $urandom_range(0, 2);
            fifo_push(F_DUE + pipe, last_due[pipe]);
            fifo_push(F_VALUE + pipe, written_value(k, emitted[pipe]));
          end
          emitted[pipe]++;
          if (emitted[pipe] == cmd_count[k]) begin
            void'(fifo_pop(F_CURSOR + pipe));
            emitted[pipe] = 0;
          end
        end
      end
    end
    for (int p = 0; p < 10; p++) begin
      check(outstanding[p] <= CREDITS && outstanding[p] >= 0, $sformatf("port %0d holds %0d elements", p, outstanding[p]));
    end
  endtask

  always @(negedge clk) begin
    if (random_run && rst_n) begin
      check_reads();
      apply_writes();
      for (int w = 0; w < 4; w++) begin
        if (wport_accept[w]) begin
          fifo_push(F_BUFFER + w, fifo_pop(F_VALUE + w));
        end
      end
      run_pipes();
      conflicts_seen += int'(event_conflict);
    end
  end

  task automatic random_commands(input int total);
    int k;
    logic [4:0] registers [8];
    registers = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd16, 5'd17, 5'd18, 5'd5};
    for (k = 1; k <= total; k++) begin
      cmd_pipe[k]  = 3'($urandom_range(0, 19) % 7);
      if ($urandom_range(0, 30) == 0) begin
        cmd_pipe[k] = 3'd7;
      end
      for (int q = 0; q < 3; q++) begin
        cmd_reg[k][q] = registers[$urandom_range(0, 7)];
      end
      cmd_en[k]    = {1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 1'b1};
      cmd_dst[k]   = registers[$urandom_range(0, 7)];
      cmd_wen[k]   = (cmd_pipe[k] == PIPE_LOAD) || ($urandom_range(0, 3) != 0);
      cmd_count[k] = (($urandom_range(0, 9) == 0) ? 64 : $urandom_range(1, 20));
      repeat ($urandom_range(0, 4)) @(negedge clk);
      send(cmd_pipe[k], cmd_reg[k][0], cmd_reg[k][1], cmd_reg[k][2], cmd_en[k], cmd_dst[k],
           cmd_wen[k], 7'(cmd_count[k]), c0);
      // operands that the pipe does not have are ignored
      if (cmd_pipe[k] == PIPE_ALU) begin
        cmd_en[k][2] = 1'b0;
      end else if (cmd_pipe[k] > PIPE_ALU) begin
        cmd_en[k][2:1] = 2'b00;
      end
      if (cmd_pipe[k] >= PIPE_LOAD) begin
        cmd_en[k] = 3'b000;
      end
      accepted_command(k, c0);
      commands_sent++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    clear_models();
    reset();

    // one FMA stream of 64 elements
    send(PIPE_FMA0, 5'd3, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd64, c0);
    wait_idle(120);
    check(en_log[c0+1] == '0, "FMA stream requested before cycle 2");
    for (int i = 0; i < 64; i++) begin
      check(en_log[c0+2+i] == 16'(1 << ((3 + i) % 16)), $sformatf("FMA element %0d not on bank %0d", i, (3 + i) % 16));
      check(addr_log[c0+2+i][(3+i)%16] == 7'(12 + i / 16), $sformatf("FMA element %0d address", i));
      check(grant_log[c0+2+i][R_FMA0_A], $sformatf("FMA element %0d not granted", i));
    end
    $display("test fma_stream done, errors %0d", errors);

    // congruent operands take offsets 0, 1 and 2
    reset();
    send(PIPE_FMA1, 5'd1, 5'd17, 5'd1, 3'b111, 5'd0, 1'b0, 7'd8, c0);
    wait_idle(60);
    for (int i = 0; i < 8; i++) begin
      check(grant_log[c0+2+i][R_FMA1_A] && bank_of(gbank_log[c0+2+i][R_FMA1_A]) == (1 + i) % 16, "operand a slot");
      check(grant_log[c0+3+i][R_FMA1_B] && bank_of(gbank_log[c0+3+i][R_FMA1_B]) == (1 + i) % 16, "operand b offset 1");
      check(grant_log[c0+4+i][R_FMA1_C] && bank_of(gbank_log[c0+4+i][R_FMA1_C]) == (1 + i) % 16, "operand c offset 2");
    end
    check(addr_log[c0+3][1] == 7'd68, "operand b address");
    check(addr_log[c0+4][1] == 7'd4, "operand c address");
    $display("test offsets done, errors %0d", errors);

    // two streams on one bank, the older wins
    reset();
    take_from[R_STORE] = CYCLES;
    send(PIPE_MASK, 5'd0, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd64, c0);
    send(PIPE_STORE, 5'd5, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd64, c1);
    check(c1 == c0 + 1, "second command not accepted back to back");
    take_once[R_STORE] = c0 + 11;
    while (cycle < c0 + 16) begin
      @(negedge clk);
    end
    for (int i = 0; i < 5; i++) begin
      check(grant_log[c0+3+i][R_STORE], "store element before the credit stall");
    end
    for (int c = c0 + 8; c <= c0 + 12; c++) begin
      check(!grant_log[c][R_STORE], "store granted without a credit");
    end
    check(en_log[c0+12][10] && addr_log[c0+12][10] == 7'd0 && !we_log[c0+12][10], "older mask stream lost bank 10");
    check(grant_log[c0+12][R_MASK], "mask not granted in the conflict cycle");
    check(grant_log[c0+13][R_STORE] && addr_log[c0+13][10] == 7'd20, "store not granted bank 10 one cycle later");
    check(conf_log[c0+14] == 4'd1, "conflict event not counted");
    take_from[R_STORE] = c0 + 16;
    wait_idle(200);
    $display("test conflict done, errors %0d", errors);

    // a reader of an FMA result takes the bypass in the write's grant cycle
    reset();
    send(PIPE_FMA0, 5'd1, 5'd0, 5'd0, 3'b001, 5'd4, 1'b1, 7'd8, c0);
    send(PIPE_MASK, 5'd4, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd8, c1);
    for (int i = 0; i < 8; i++) begin
      fifo_push(F_DUE + W_FMA0, c0 + 10 + i);
    end
    wait_idle(80);
    for (int i = 0; i < 8; i++) begin
      check(we_log[c0+11+i] == 16'(1 << ((4 + i) % 16)), $sformatf("write of element %0d", i));
      check(byp_log[c0+11+i][R_MASK] && bsrc_log[c0+11+i][R_MASK] == 4'b0001, $sformatf("bypass of element %0d", i));
    end
    for (int c = c1; c < c0 + 30; c++) begin
      check(!grant_log[c][R_MASK], "chained mask read a bank");
    end

    // events arrive two cycles late
    for (int c = c0 + 1; c < c0 + 20; c++) begin
      check(chain_log[c+2] == 4'(c >= c0 + 3 && c < c0 + 11), $sformatf("chain event in cycle %0d", c - c0));
      check(conf_log[c+2] == 4'd0, $sformatf("conflict event in cycle %0d", c - c0));
    end
    $display("test bypass done, errors %0d", errors);

    // a read stream waits for a slot clear of its own pipe's older write
    reset();
    send(PIPE_FMA0, 5'd1, 5'd0, 5'd0, 3'b001, 5'd4, 1'b1, 7'd8, c0);
    send(PIPE_FMA0, 5'd20, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd8, c1);
    for (int i = 0; i < 8; i++) begin
      fifo_push(F_DUE + W_FMA0, c0 + 9 + i);
    end
    wait_idle(80);
    for (int i = 0; i < 8; i++) begin
      check(we_log[c0+10+i] == 16'(1 << ((4 + i) % 16)), $sformatf("write of element %0d", i));
      check(grant_log[c0+11+i][R_FMA0_A] && bank_of(gbank_log[c0+11+i][R_FMA0_A]) == (4 + i) % 16,
            $sformatf("second command element %0d", i));
    end
    for (int c = c0; c < c0 + 30; c++) begin
      check(conf_log[c] == 4'd0, $sformatf("conflict event in cycle %0d", c - c0));
    end
    $display("test own_write_slot done, errors %0d", errors);

    // a follower of the load waits for whole groups of four
    reset();
    send(PIPE_LOAD, 5'd0, 5'd0, 5'd0, 3'b000, 5'd6, 1'b1, 7'd8, c0);
    send(PIPE_STORE, 5'd6, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd8, c1);
    for (int j = 0; j < 8; j++) begin
      fifo_push(F_DUE + W_LOAD, c0 + 10 + 2 * j);
    end
    wait_idle(80);
    first = c0 + 10;
    for (int c = c1; c < c0 + 50; c++) begin
      check(!byp_log[c][R_STORE], "load follower took the bypass");
      if (c >= first + 8 && c < first + 12 || c >= first + 16 && c < first + 20) begin
        check(grant_log[c][R_STORE], $sformatf("load follower not granted in cycle %0d", c - first));
      end else begin
        check(!grant_log[c][R_STORE], $sformatf("load follower granted early in cycle %0d", c - first));
      end
    end
    $display("test load_groups done, errors %0d", errors);

    // credits stop a stream
    reset();
    take_from[R_MASK] = CYCLES;
    send(PIPE_MASK, 5'd2, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd16, c0);
    take_once[R_MASK] = c0 + 20;
    while (cycle < c0 + 26) begin
      @(negedge clk);
    end
    for (int c = c0 + 2; c < c0 + 24; c++) begin
      check(grant_log[c][R_MASK] == (c < c0 + 2 + CREDITS || c == c0 + 21), $sformatf("credit grant in cycle %0d", c - c0));
    end
    take_from[R_MASK] = c0 + 26;
    wait_idle(100);
    $display("test credits done, errors %0d", errors);

    // a write waits for an older read of its register, element by element
    reset();
    take_from[R_STORE] = CYCLES;
    send(PIPE_STORE, 5'd7, 5'd0, 5'd0, 3'b001, 5'd0, 1'b0, 7'd16, c0);
    send(PIPE_LOAD, 5'd0, 5'd0, 5'd0, 3'b000, 5'd7, 1'b1, 7'd16, c1);
    for (int j = 0; j < 16; j++) begin
      fifo_push(F_DUE + W_LOAD, c1);
    end
    take_from[R_STORE] = c0 + 30;
    wait_idle(100);
    begin
      int read_at [16];
      int write_at [16];
      int reads;
      int writes;
      reads  = 0;
      writes = 0;
      for (int c = c0; c < c0 + 80; c++) begin
        if (grant_log[c][R_STORE] && reads < 16) begin
          read_at[reads] = c;
          reads++;
        end
        if (we_log[c] != '0 && writes < 16) begin
          write_at[writes] = c;
          writes++;
        end
      end
      check(reads == 16 && writes == 16, "store or load incomplete");
      for (int i = 0; i < 16; i++) begin
        check(write_at[i] > read_at[i], $sformatf("load wrote element %0d before the older store read it", i));
      end
      check(write_at[5] == read_at[5] + 1, "load did not follow the store one cycle behind");
    end
    $display("test war done, errors %0d", errors);

    if ($test$plusargs("random")) begin
      reset();
      clear_reference();
      random_run = 1'b1;
      random_commands(300);
      wait_idle(3000);
      random_run = 1'b0;
      for (int p = 0; p < 10; p++) begin
        check(fifo_size(F_READ + p) == 0, $sformatf("port %0d has reads left", p));
      end
      for (int w = 0; w < 4; w++) begin
        check(fifo_size(F_WRITE + w) == 0, $sformatf("write port %0d has writes left", w));
      end
      for (int r = 0; r < 32; r++) begin
        for (int i = 0; i < 64; i++) begin
          check(mem[(r + i) % 16][4 * r + i / 16] == golden[r][i],
                $sformatf("register %0d element %0d holds %0d, expected %0d", r, i, mem[(r + i) % 16][4 * r + i / 16], golden[r][i]));
        end
      end
      $display("test random done: %0d commands, %0d reads checked, %0d bypasses, %0d conflicts, %0d cycles, errors %0d",
               commands_sent, reads_checked, bypasses_seen, conflicts_seen, cycle, errors);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == CYCLES - 8) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

endmodule
