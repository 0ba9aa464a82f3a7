// ----------------------------------------------------------------------------
// lockstep_tb.sv
// Frozen and current scheduler compared cycle by cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lockstep_tb;

  localparam int LATENCY_FMA = 4;
  localparam int LATENCY_ALU = 2;
  localparam int DEPTH       = 64;
  localparam int QUIET_LIMIT = 3000;

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             seq_cmd_valid = 1'b0;
  logic [2:0]       seq_cmd_pipe = '0;
  logic [4:0]       seq_cmd_src_a = '0;
  logic [4:0]       seq_cmd_src_b = '0;
  logic [4:0]       seq_cmd_src_c = '0;
  logic [2:0]       seq_cmd_read_en = '0;
  logic [4:0]       seq_cmd_dst = '0;
  logic             seq_cmd_write_en = 1'b0;
  logic [6:0]       seq_cmd_count = '0;
  logic [9:0]       port_take = '0;
  logic [3:0]       wport_accept = '0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Frozen scheduler
  // --------------------------------------------------------------------------

  logic             frozen_seq_cmd_ready;
  logic [5:0]       frozen_seq_busy;
  logic [15:0]      frozen_bank_en;
  logic [15:0]      frozen_bank_we;
  logic [15:0][6:0] frozen_bank_addr;
  logic [15:0][3:0] frozen_bank_wsel;
  logic [3:0]       frozen_wport_pop;
  logic [9:0]       frozen_rd_grant;
  logic [9:0][15:0] frozen_rd_bank;
  logic [9:0]       frozen_byp_take;
  logic [9:0][3:0]  frozen_byp_src;
  logic             frozen_idle;
  logic [4:0]       frozen_event_access;
  logic [3:0]       frozen_event_conflict;
  logic [3:0]       frozen_event_chain;

  frozen_vrf_scheduler u_frozen (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_ready    (frozen_seq_cmd_ready),
    .seq_cmd_pipe     (seq_cmd_pipe),
    .seq_cmd_src_a    (seq_cmd_src_a),
    .seq_cmd_src_b    (seq_cmd_src_b),
    .seq_cmd_src_c    (seq_cmd_src_c),
    .seq_cmd_read_en  (seq_cmd_read_en),
    .seq_cmd_dst      (seq_cmd_dst),
    .seq_cmd_write_en (seq_cmd_write_en),
    .seq_cmd_count    (seq_cmd_count),
    .seq_busy         (frozen_seq_busy),
    .port_take        (port_take),
    .wport_accept     (wport_accept),
    .bank_en          (frozen_bank_en),
    .bank_we          (frozen_bank_we),
    .bank_addr        (frozen_bank_addr),
    .bank_wsel        (frozen_bank_wsel),
    .wport_pop        (frozen_wport_pop),
    .rd_grant         (frozen_rd_grant),
    .rd_bank          (frozen_rd_bank),
    .byp_take         (frozen_byp_take),
    .byp_src          (frozen_byp_src),
    .idle             (frozen_idle),
    .event_access     (frozen_event_access),
    .event_conflict   (frozen_event_conflict),
    .event_chain      (frozen_event_chain)
  );

  // --------------------------------------------------------------------------
  // Current scheduler
  // --------------------------------------------------------------------------

  logic             seq_cmd_ready;
  logic [5:0]       seq_busy;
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

  vrf_scheduler u_current (.*);

  // --------------------------------------------------------------------------
  // Output comparison
  // --------------------------------------------------------------------------

  int seed = 1;
  int cycles = 200000;
  int cycle = 0;
  int compared = 0;
  int differences = 0;

  task automatic compare(input string name, input logic [159:0] frozen_value, input logic [159:0] current_value);
    if (frozen_value !== current_value) begin
      if (differences == 0) begin
        $display("LOCKSTEP FAIL seed %0d cycle %0d: %s differs, frozen %0h, current %0h",
                 seed, cycle, name, frozen_value, current_value);
      end else begin
        $display("  same cycle: %s differs, frozen %0h, current %0h", name, frozen_value, current_value);
      end
      differences++;
    end
  endtask

  task automatic compare_outputs();
    compare("seq_cmd_ready",  160'(frozen_seq_cmd_ready),  160'(seq_cmd_ready));
    compare("seq_busy",       160'(frozen_seq_busy),       160'(seq_busy));
    compare("bank_en",        160'(frozen_bank_en),        160'(bank_en));
    compare("bank_we",        160'(frozen_bank_we),        160'(bank_we));
    compare("bank_addr",      160'(frozen_bank_addr),      160'(bank_addr));
    compare("bank_wsel",      160'(frozen_bank_wsel),      160'(bank_wsel));
    compare("wport_pop",      160'(frozen_wport_pop),      160'(wport_pop));
    compare("rd_grant",       160'(frozen_rd_grant),       160'(rd_grant));
    compare("rd_bank",        160'(frozen_rd_bank),        160'(rd_bank));
    compare("byp_take",       160'(frozen_byp_take),       160'(byp_take));
    compare("byp_src",        160'(frozen_byp_src),        160'(byp_src));
    compare("idle",           160'(frozen_idle),           160'(idle));
    compare("event_access",   160'(frozen_event_access),   160'(event_access));
    compare("event_conflict", 160'(frozen_event_conflict), 160'(event_conflict));
    compare("event_chain",    160'(frozen_event_chain),    160'(event_chain));
    compared++;
    if (differences != 0) begin
      $fatal(1, "lockstep stopped at the first difference");
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic settings, redrawn at each phase
  // --------------------------------------------------------------------------

  logic [4:0] pool [6];
  int         pool_size;
  int         load_share;
  int         follow_share;
  int         gap_share;
  int         stall_share;
  int         write_stall_share;
  bit         load_steady;
  bit         free_inputs;
  int         phase_left = 0;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic new_phase();
    pool_size = $urandom_range(4, 6);
    for (int i = 0; i < pool_size; i++) begin
      pool[i] = 5'($urandom_range(31));
    end

    // A pair 16 apart shares every bank slot, which forces operand offsets.
    if (chance(30)) begin
      pool[1] = pool[0] ^ 5'd16;
    end
    load_share        = $urandom_range(15, 45);
    follow_share      = $urandom_range(30, 80);
    gap_share         = $urandom_range(0, 60);
    stall_share       = $urandom_range(0, 10);
    write_stall_share = $urandom_range(0, 5);
    load_steady       = chance(20);
    free_inputs       = chance(8);
    phase_left        = $urandom_range(500, 8000);
  endtask

  function automatic logic [4:0] pick_register();
    if (chance(8)) begin
      return 5'($urandom_range(31));
    end
    return pool[$urandom_range(pool_size - 1)];
  endfunction

  function automatic logic [6:0] pick_count();
    int choice;
    int counts [7] = '{1, 3, 4, 6, 8, 13, 64};
    choice = $urandom_range(99);
    if (choice < 60) begin
      return 7'(counts[$urandom_range(6)]);
    end else if (choice < 98) begin
      return 7'($urandom_range(1, 64));
    end
    return 7'($urandom_range(127));
  endfunction

  // --------------------------------------------------------------------------
  // Consumer and producer models
  // --------------------------------------------------------------------------

  // Each pipe works through its accepted commands in order and takes the
  // operands of an element together, as the skew buffers present them.
  int         command_count   [5][DEPTH];
  logic [2:0] command_enable  [5][DEPTH];
  bit         command_write   [5][DEPTH];
  int         command_head    [5];
  int         command_tail    [5];
  int         stall_left      [5];

  int         available       [10];
  int         arrivals        [10][8];

  // Write data in order of arrival, with the cycle from which it is valid
  int         write_due       [4][1024];
  int         write_head      [4];
  int         write_tail      [4];
  int         occupancy       [4];
  logic [3:0] write_ready;
  int         write_stall_left [4];
  bit         load_on;
  int         load_run_left;

  logic [4:0] load_dst [3];

  function automatic int first_port(input int pipe);
    case (pipe)
      0:       return 0;
      1:       return 3;
      2:       return 6;
      3:       return 8;
      default: return 9;
    endcase
  endfunction

  task automatic clear_models();
    for (int p = 0; p < 5; p++) begin
      command_head[p] = 0;
      command_tail[p] = 0;
      stall_left[p]   = 0;
    end
    for (int s = 0; s < 10; s++) begin
      available[s] = 0;
      for (int c = 0; c < 8; c++) begin
        arrivals[s][c] = 0;
      end
    end
    for (int w = 0; w < 4; w++) begin
      write_head[w]       = 0;
      write_tail[w]       = 0;
      occupancy[w]        = 0;
      write_stall_left[w] = 0;
    end
    write_ready   = '1;
    load_on       = 1'b1;
    load_run_left = 0;
    load_dst      = '{default: 5'd0};
  endtask

  task automatic push_write(input int port, input int due);
    if (write_tail[port] - write_head[port] >= 1024) begin
      $fatal(1, "write model overflow on port %0d", port);
    end
    write_due[port][write_tail[port] % 1024] = due;
    write_tail[port]++;
  endtask

  task automatic record_command();
    int         pipe;
    int         count;
    logic [2:0] enable;
    pipe  = int'(seq_cmd_pipe);
    count = (seq_cmd_count[5:0] == 6'd0) ? 64 : int'(seq_cmd_count[5:0]);
    if (pipe == 5) begin
      if (seq_cmd_write_en) begin
        for (int i = 0; i < count; i++) begin
          push_write(3, cycle + 1);
        end
      end
    end else if (pipe < 5) begin
      enable[0] = seq_cmd_read_en[0];
      enable[1] = seq_cmd_read_en[1] & (pipe < 3);
      enable[2] = seq_cmd_read_en[2] & (pipe < 2);
      if (command_tail[pipe] - command_head[pipe] >= DEPTH) begin
        $fatal(1, "command model overflow on pipe %0d", pipe);
      end
      command_count[pipe][command_tail[pipe] % DEPTH]  = count;
      command_enable[pipe][command_tail[pipe] % DEPTH] = enable;
      command_write[pipe][command_tail[pipe] % DEPTH]  = seq_cmd_write_en & (pipe < 3);
      command_tail[pipe]++;
    end
  endtask

  // Takes for this cycle, with the results due L cycles later
  task automatic drive_takes();
    port_take = '0;
    for (int s = 0; s < 10; s++) begin
      available[s] += arrivals[s][cycle % 8];
      arrivals[s][cycle % 8] = 0;
    end
    for (int p = 0; p < 5; p++) begin
      int         index;
      logic [2:0] enable;
      bit         ready;
      if (stall_left[p] > 0) begin
        stall_left[p]--;
        continue;
      end
      if (chance(stall_share)) begin
        stall_left[p] = $urandom_range(1, 20);
        continue;
      end
      if (command_head[p] == command_tail[p]) begin
        continue;
      end
      index  = command_head[p] % DEPTH;
      enable = command_enable[p][index];
      ready  = 1'b1;
      for (int o = 0; o < 3; o++) begin
        if (enable[o] && available[first_port(p) + o] == 0) begin
          ready = 1'b0;
        end
      end
      if (!ready) begin
        continue;
      end

      // A command without operands writes its whole count at once.
      if (enable == 3'b000) begin
        if (command_write[p][index]) begin
          for (int i = 0; i < command_count[p][index]; i++) begin
            push_write(p, cycle + ((p == 2) ? LATENCY_ALU : LATENCY_FMA));
          end
        end
        command_head[p]++;
        continue;
      end
      for (int o = 0; o < 3; o++) begin
        if (enable[o]) begin
          port_take[first_port(p) + o] = 1'b1;
          available[first_port(p) + o]--;
        end
      end
      if (command_write[p][index]) begin
        push_write(p, cycle + ((p == 2) ? LATENCY_ALU : LATENCY_FMA));
      end
      command_count[p][index]--;
      if (command_count[p][index] == 0) begin
        command_head[p]++;
      end
    end
  endtask

  // The load port delivers in runs, and the other ports stall now and then.
  task automatic drive_accepts();
    if (load_run_left == 0) begin
      load_on       = load_steady ? 1'b1 : ~load_on;
      load_run_left = load_on ? $urandom_range(1, 24) : $urandom_range(1, 16);
    end
    load_run_left--;
    for (int w = 0; w < 4; w++) begin
      bit on;
      if (w == 3) begin
        on = load_on;
      end else if (write_stall_left[w] > 0) begin
        write_stall_left[w]--;
        on = 1'b0;
      end else begin
        on = 1'b1;
        if (chance(write_stall_share)) begin
          write_stall_left[w] = $urandom_range(1, 12);
        end
      end
      wport_accept[w] = on && write_ready[w] && write_head[w] != write_tail[w]
                        && write_due[w][write_head[w] % 1024] <= cycle;
      if (wport_accept[w]) begin
        write_head[w]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  int gap_left = 0;

  task automatic new_command();
    int         choice;
    logic [2:0] pipe;
    logic [4:0] source;
    choice = $urandom_range(99 + load_share);
    if (choice < 16) begin
      pipe = 3'd0;
    end else if (choice < 32) begin
      pipe = 3'd1;
    end else if (choice < 48) begin
      pipe = 3'd2;
    end else if (choice < 60) begin
      pipe = 3'd3;
    end else if (choice < 78) begin
      pipe = 3'd4;
    end else if (choice < 98) begin
      pipe = 3'd5;
    end else if (choice < 100) begin
      pipe = 3'($urandom_range(6, 7));
    end else begin
      pipe = 3'd5;
    end

    // Readers often read what a recent load writes.
    source = chance(follow_share) ? load_dst[$urandom_range(2)] : pick_register();
    seq_cmd_pipe     = pipe;
    seq_cmd_src_a    = source;
    seq_cmd_src_b    = chance(30) ? source : pick_register();
    seq_cmd_src_c    = pick_register();
    seq_cmd_read_en  = {chance(40), chance(50), ~chance(3)};
    seq_cmd_dst      = pick_register();
    seq_cmd_write_en = (pipe == 3'd5) ? ~chance(3) : chance(85);
    seq_cmd_count    = pick_count();
    seq_cmd_valid    = 1'b1;
  endtask

  task automatic drive_free_inputs();
    seq_cmd_valid    = chance(50);
    seq_cmd_pipe     = 3'($urandom_range(7));
    seq_cmd_src_a    = pick_register();
    seq_cmd_src_b    = pick_register();
    seq_cmd_src_c    = pick_register();
    seq_cmd_read_en  = 3'($urandom_range(7));
    seq_cmd_dst      = pick_register();
    seq_cmd_write_en = chance(50);
    seq_cmd_count    = 7'($urandom_range(127));
    port_take        = 10'($urandom);
    wport_accept     = 4'($urandom);
  endtask

  // --------------------------------------------------------------------------
  // Event counts
  // --------------------------------------------------------------------------

  longint commands;
  longint loads;
  longint followers;
  longint read_grants;
  longint bank_writes;
  longint bypass_takes;
  longint load_chained_reads;
  longint load_bypass_takes;
  longint conflicts;
  longint chains;
  longint resets;
  longint free_phases;
  longint stuck_resets;
  int     quiet;

  task automatic count_events();
    for (int s = 0; s < 10; s++) begin
      if (byp_take[s] && byp_src[s][3]) begin
        load_bypass_takes++;
      end
    end

    // Reads of the load's register granted while the load still writes it,
    // taken from the current copy, where the release bound decides them
    for (int s = 0; s < 10; s++) begin
      if (u_current.op_go[s] && u_current.op_in_range_q[s] && u_current.context_valid_q[3]
          && u_current.op_reg_q[s] == u_current.context_dst_q[3]) begin
        load_chained_reads++;
      end
    end
    read_grants  += $countones(rd_grant);
    bank_writes  += $countones(bank_we);
    bypass_takes += $countones(byp_take);
    conflicts    += event_conflict;
    chains       += event_chain;
  endtask

  task automatic count_command();
    if (seq_cmd_pipe < 3'd6) begin
      commands++;
    end
    if (seq_cmd_pipe == 3'd5) begin
      loads++;
      load_dst = '{seq_cmd_dst, load_dst[0], load_dst[1]};
    end else if (seq_cmd_pipe < 3'd5 && seq_cmd_read_en[0]
                 && (seq_cmd_src_a == load_dst[0] || seq_cmd_src_a == load_dst[1])) begin
      followers++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int  reset_left;
  int  reset_in;
  bit  reset_seen = 1'b0;
  bit  accepted;

  function automatic int next_reset();
    return chance(50) ? $urandom_range(20, 2000) : $urandom_range(2000, 30000);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    clear_models();
    new_phase();
    reset_left = 3;
    reset_in   = next_reset();
    quiet      = 0;

    for (cycle = 0; cycle < cycles; cycle++) begin

      // reset and phase
      if (reset_left == 0 && phase_left == 0) begin
        if (free_inputs) begin
          reset_left = $urandom_range(2, 6);
        end
        new_phase();
        if (free_inputs) begin
          free_phases++;
        end
      end
      if (reset_left == 0) begin
        reset_in--;
        if (reset_in == 0) begin
          reset_left = $urandom_range(2, 6);
        end
      end
      if (reset_left == 0 && quiet > QUIET_LIMIT) begin
        reset_left = $urandom_range(2, 6);
        stuck_resets++;
      end

      // inputs of this cycle
      if (reset_left > 0) begin
        if (rst_n) begin
          resets++;
        end
        rst_n = 1'b0;
        reset_left--;
        reset_in = next_reset();
        clear_models();
        drive_free_inputs();
        quiet = 0;

        // The first cycle after a reset often carries a command.
        gap_left = chance(50) ? 0 : $urandom_range(1, 5);
        if (reset_left == 0 && gap_left == 0 && !free_inputs) begin
          new_command();
        end else begin
          seq_cmd_valid = 1'b0;
        end
      end else begin
        rst_n = 1'b1;
        phase_left--;
        if (free_inputs) begin
          drive_free_inputs();
        end else begin
          if (!seq_cmd_valid) begin
            if (gap_left > 0) begin
              gap_left--;
            end else begin
              new_command();
            end
          end
          drive_takes();
          drive_accepts();
        end
      end

      // outputs of this cycle
      @(negedge clk);
      if (reset_seen) begin
        compare_outputs();
      end
      count_events();
      accepted = seq_cmd_valid & seq_cmd_ready;
      if (accepted) begin
        count_command();
        if (!free_inputs) begin
          record_command();
        end
      end
      for (int s = 0; s < 10; s++) begin
        if (rd_grant[s]) begin
          arrivals[s][(cycle + 2) % 8]++;
        end
        if (byp_take[s]) begin
          arrivals[s][(cycle + 1) % 8]++;
        end
      end
      for (int w = 0; w < 4; w++) begin
        occupancy[w] += int'(wport_accept[w]) - int'(wport_pop[w]);
        write_ready[w] = occupancy[w] <= 1;
      end
      quiet = (accepted || |rd_grant || |byp_take || |bank_we) ? 0 : quiet + 1;

      // Inputs change 1 ns after the edge, never at it.
      @(posedge clk);
      #1;
      if (!rst_n) begin
        reset_seen = 1'b1;
      end
      if (accepted && !free_inputs) begin
        seq_cmd_valid = 1'b0;
        gap_left = chance(gap_share) ? $urandom_range(1, 30) : 0;
      end
    end

    if (compared == 0) begin
      $fatal(1, "LOCKSTEP FAIL seed %0d: no cycle compared", seed);
    end
    $display("LOCKSTEP PASS seed %0d: %0d cycles, %0d commands, %0d loads, %0d load followers, %0d reads behind an active load, %0d load bypass takes, %0d bypass takes, %0d read grants, %0d bank writes, %0d conflict events, %0d chain events, %0d resets (%0d after %0d quiet cycles), %0d free-input phases",
             seed, compared, commands, loads, followers, load_chained_reads, load_bypass_takes, bypass_takes, read_grants,
             bank_writes, conflicts, chains, resets, stuck_resets, QUIET_LIMIT, free_phases);
    $finish;
  end

endmodule
