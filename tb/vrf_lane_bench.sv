// ----------------------------------------------------------------------------
// vrf_lane_bench.sv
// Drivers, monitors and tests of the lane testbench
// ----------------------------------------------------------------------------

package vrf_lane_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vrf_lane_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [5:0] NODE_ID         = 6'd21;
  localparam real        RING_PERIOD_NS  = 10.0;
  localparam int         STALL_LIMIT     = 1500;
  localparam int         RING_TIMEOUT    = 400;
  localparam int         SKEW_DEPTH      = 6;
  localparam real        RESET_START_NS  = 0.1;

  // sequencer timing model and load chaining of the base revision
  localparam int REQUEST_TO_OPERAND = 6;
  localparam int WRITE_TO_READER    = 3;
  localparam int LOAD_TO_FOLLOWER   = 5;

  // Revision under test. ECO A alone releases a load follower element by
  // element but has no LOAD_GROUPS bit, which comes with ECO B. Stepping C
  // samples the bit once for each load, at its dispatch.
`ifdef VRF_STEPPING_C
  localparam bit LOAD_BY_ELEMENT = 1'b1;
  localparam bit HAS_LOAD_GROUPS = 1'b1;
  localparam bit RULE_PER_LOAD   = 1'b1;
`elsif VRF_STEPPING_B
  localparam bit LOAD_BY_ELEMENT = 1'b1;
  localparam bit HAS_LOAD_GROUPS = 1'b1;
  localparam bit RULE_PER_LOAD   = 1'b0;
`elsif VRF_ECO_A
  localparam bit LOAD_BY_ELEMENT = 1'b1;
  localparam bit HAS_LOAD_GROUPS = 1'b0;
  localparam bit RULE_PER_LOAD   = 1'b0;
`else
  localparam bit LOAD_BY_ELEMENT = 1'b0;
  localparam bit HAS_LOAD_GROUPS = 1'b0;
  localparam bit RULE_PER_LOAD   = 1'b0;
`endif
  localparam logic [31:0] LOAD_GROUPS = 32'h0000_0002;

  // Last core edge, counted from the crossing of a CONTROL write, at which a
  // load's dispatch cycle can end with the old rule. A dispatch cycle that
  // ends at the next edge may take either rule.
  localparam int SWEEP_OLD_EDGE = 3;

  // pipeline of the lane and the limit of the slot test
  localparam int COMMAND_TO_OPERAND = 5;
  localparam int GRANT_TO_OPERAND   = 3;
  localparam int SLOT_WAIT_LIMIT    = 15;

  // ==========================================================================
  // Transactions
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        resp;
    logic        write;
    logic        error;
    logic [5:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_packet_t;

  typedef struct {
    int       pipe;
    int       src_a;
    int       src_b;
    int       src_c;
    bit [2:0] read_en;
    int       dst;
    bit       write_en;
    int       count;
    int       not_before;
  } command_t;

  typedef struct {
    int          id;
    int          element;
    logic [63:0] data;
    int          due;
  } result_t;

  typedef struct {
    int id;
    int element;
    int cycles;
  } pause_t;

  typedef struct {
    int start;
    int value;
  } load_setting_t;

  typedef struct {
    int          tag;
    bit          foreign;
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    int          not_before;
    int          epoch;
    bit          core_reset_at_send;
    realtime     core_reset_age;
    bit          core_recent;
    bit          quiet_at_send;
    bit          exact_at_send;
    logic [31:0] value_at_send;
  } ring_request_t;

  typedef struct {
    bit          done;
    bit          lost;
    bit          taken;
    realtime     taken_time;
    int          taken_cycle;
    bit          error;
    logic [31:0] data;
    int          sends;
    int          first_sent;
    realtime     sent_time;
    int          passes;
    int          first_passed;
  } ring_result_t;

  // ==========================================================================
  // Testbench
  // ==========================================================================

  class vrf_lane_bench;

    virtual vrf_lane_if vif;
    real                period_ns;

    function new(virtual vrf_lane_if bus);
      vif       = bus;
      period_ns = 1.176;
      void'($value$plusargs("period_ns=%f", period_ns));
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    logic [63:0] random_state;

    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    // Per-cycle choices draw from a generator of their own, so that the
    // commands of a test do not depend on the timing of the design.
    logic [63:0] noise_state;

    function logic [31:0] noise32();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 7;
      noise_state ^= noise_state << 17;
      return noise_state[31:0];
    endfunction

    function logic [63:0] noise64();
      return {noise32(), noise32()};
    endfunction

    function int noise_range(int low, int high);
      return low + int'(noise32() % 32'(high - low + 1));
    endfunction

    function bit noise_chance(int percent);
      return int'(noise32() % 100) < percent;
    endfunction

    // =========================================================================
    // Bench state
    // =========================================================================

    vrf_lane_model model;
    int            trace;
    string         test_name;
    int            error_count;
    int            cycle;
    event          core_done;
    event          ring_done;

    // reset bookkeeping
    int            core_live_cycles;
    int            core_reset_cycles;
    int            core_release_cycle;
    int            core_epoch;
    realtime       core_reset_time;
    realtime       core_release_time;
    int            first_cycle_checks;

    // sequencer
    command_t      seq_queue [$];
    bit            seq_holding;
    int            seq_percent;

    // pipes, write-backs and the load unit (pipe code 5 is the load unit),
    // with associative arrays of queues for the same reason as in the model
    int            pipe_queue   [int][$];
    int            pipe_element [5];
    int            pipe_ready   [5];
    int            pause_until  [6];
    pause_t        pauses       [int][$];
    pause_t        gaps         [int][$];
    result_t       results      [int][$];
    int            late_percent;
    int            hold_until   [4];
    int            load_queue   [$];
    int            load_element;
    int            load_percent;
    bit            load_holding;
    bit            masked_fma0;
    bit            mask_owed;

    // read ports
    int            first_valid  [READ_PORTS];
    bit            was_waiting  [READ_PORTS];
    logic [63:0]   held_data    [READ_PORTS];
    int            last_present [READ_PORTS];
    int            last_taken   [READ_PORTS];
    int            last_id      [READ_PORTS];

    // measurements per command
    int            take_first   [int];
    int            take_last    [int];
    int            shown_first  [int];
    int            write_first  [int];
    int            write_last   [int];
    int            port_first   [int];
    int            port_last    [int];
    int            refused      [int][$];
    int            cumulative   [$];
    int            total_transfers;
    int            all_ports_first;
    int            all_ports_last;
    int            last_progress;
    int            boundary_gap;

    // latency checks
    bit            request_armed;
    int            request_port;
    int            request_accept;
    int            request_latency_max;
    int            request_checks;
    int            chain_writer;
    int            chain_reader;
    int            chain_latency_max;
    int            chain_checks;
    int            group_writer;
    int            group_reader;
    int            group_latency_min;
    int            group_checks;
    int            load_latency_max;
    int            load_checks;
    int            follower_elements [2];
    int            held_reader;
    int            held_checks;
    int            handover_reader;
    int            held_shown [READ_PORTS][ELEMENTS];
    int            held_taken [READ_PORTS][ELEMENTS];

    // LOAD_GROUPS from each listed core cycle on, -1 where it is not known
    load_setting_t load_settings [$];
    int            control_writes;

    // load followers whose rule is judged, and the elements that showed one
    int            rule_readers [int];
    int            rule_evidence [2];

    // =========================================================================
    // Errors and the end of a run
    // =========================================================================

    function void fail(string message);
      error_count++;
      if (error_count <= 25)
        $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    endfunction

    function void end_bench();
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        $error("testbench found %0d errors", error_count);
      end
      $finish(0);
    endfunction

    // =========================================================================
    // Core side, once a cycle at the falling edge
    // =========================================================================

    function void core_step();
      int transfers;
      bit accepted;

      cycle++;
      transfers = 0;
      accepted  = 0;

      // reset forces every ready and valid low
      if (vif.core_high_edges < 2) begin
        if (cycle > 2 && (vif.seq_cmd_ready !== 1'b0 || vif.rd_valid !== '0 || vif.wr_ready !== '0))
          fail("ready or valid output high while the core is in reset");
        if (core_reset_cycles >= 2 && vif.seq_busy !== '0)
          fail("seq_busy not cleared in core reset");
        core_reset_cycles++;
        core_live_cycles = 0;
        vif.wr_valid     = '0;
        for (int p = 0; p < READ_PORTS; p++)
          was_waiting[p] = 0;
        cumulative.push_back(total_transfers);
        model.tick(cycle);
        return;
      end
      core_reset_cycles = 0;
      if (core_live_cycles == 0 && cycle > 2) begin
        core_release_cycle = cycle;
        first_cycle_checks++;
        if (vif.seq_cmd_ready !== 1'b1 || vif.wr_ready !== '1)
          fail("a ready output is low in the first cycle after core reset");
      end
      core_live_cycles++;
      if ($isunknown({vif.seq_cmd_ready, vif.seq_busy, vif.rd_valid, vif.wr_ready}))
        fail("unknown ready, valid or busy output");

      observe_read_ports();
      sequencer_step(accepted);
      pipes_step(transfers);
      writeback_step(transfers);
      load_step(transfers);

      // seq_busy follows a waiting command
      for (int p = 0; p < PIPES; p++)
        if (vif.seq_busy[p] && !model.pipe_waiting(p))
          fail($sformatf("seq_busy[%0d] high with no command waiting for that pipe", p));

      // throughput
      total_transfers += transfers;
      cumulative.push_back(total_transfers);
      if (trace[2] && all_ports_first >= 0)
        $display("cycle %0d transfers %0d rd %b %b wr %b %b", cycle, transfers, vif.rd_valid, vif.rd_ready, vif.wr_valid, vif.wr_ready);
      if (transfers == READ_PORTS + WRITE_PORTS) begin
        if (all_ports_first < 0)
          all_ports_first = cycle;
        all_ports_last = cycle;
      end

      // watchdog
      if (transfers > 0 || accepted)
        last_progress = cycle;
      if ((model.incomplete() > 0 || seq_queue.size() > 0) && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles with %0d commands outstanding", STALL_LIMIT, model.incomplete()));
        end_bench();
      end

      for (int p = 0; p < READ_PORTS; p++) begin
        was_waiting[p] = vif.rd_valid[p] && !vif.rd_ready[p];
        held_data[p]   = vif.rd_data[p];
      end
      model.tick(cycle);
    endfunction

    // -------------------------------------------------------------------------
    // Read ports
    // -------------------------------------------------------------------------

    function void observe_read_ports();
      for (int p = 0; p < READ_PORTS; p++) begin
        if (was_waiting[p] && (vif.rd_valid[p] !== 1'b1 || vif.rd_data[p] !== held_data[p]))
          fail($sformatf("R%0d dropped or changed an element before it was taken", p));
        if (vif.rd_valid[p] && !model.expects_read(p))
          fail($sformatf("R%0d presents an element with no stream", p));
        if (vif.rd_valid[p] && !was_waiting[p]) begin
          first_valid[p] = cycle;
          if (request_armed && p == request_port) begin
            request_armed = 0;
            request_checks++;
            if (cycle - request_accept > request_latency_max)
              request_latency_max = cycle - request_accept;
            if (cycle - request_accept > REQUEST_TO_OPERAND)
              fail($sformatf("R%0d operand valid %0d cycles after the command", p, cycle - request_accept));
          end
        end
      end
      if (request_armed && cycle - request_accept > REQUEST_TO_OPERAND) begin
        request_armed = 0;
        fail($sformatf("R%0d no operand %0d cycles after a command on an idle lane", request_port, REQUEST_TO_OPERAND));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    function void sequencer_step(output bit accepted);
      command_t command;
      bit       was_quiet;
      int       id;

      accepted = 0;
      if (!seq_holding) begin
        vif.seq_cmd_valid    = 0;
        vif.seq_cmd_pipe     = 3'(noise32());
        vif.seq_cmd_src_a    = 5'(noise32());
        vif.seq_cmd_src_b    = 5'(noise32());
        vif.seq_cmd_src_c    = 5'(noise32());
        vif.seq_cmd_read_en  = 3'(noise32());
        vif.seq_cmd_dst      = 5'(noise32());
        vif.seq_cmd_write_en = 1'(noise32());
        vif.seq_cmd_count    = 7'(noise32());
        if (seq_queue.size() == 0 || seq_queue[0].not_before > cycle || !noise_chance(seq_percent))
          return;
        command              = seq_queue[0];
        vif.seq_cmd_valid    = 1;
        vif.seq_cmd_pipe     = 3'(command.pipe);
        vif.seq_cmd_src_a    = 5'(command.src_a);
        vif.seq_cmd_src_b    = 5'(command.src_b);
        vif.seq_cmd_src_c    = 5'(command.src_c);
        vif.seq_cmd_read_en  = command.read_en;
        vif.seq_cmd_dst      = 5'(command.dst);
        vif.seq_cmd_write_en = command.write_en;
        vif.seq_cmd_count    = 7'(command.count);
        seq_holding          = 1;
      end
      if (!vif.seq_cmd_ready)
        return;

      command     = seq_queue.pop_front();
      seq_holding = 0;
      was_quiet   = model.quiet(cycle) && lane_idle();
      id          = model.accept(cycle, command.pipe, command.src_a, command.src_b, command.src_c,
                                 command.read_en, command.dst, command.write_en, command.count);
      accepted = 1;
      if (trace[1])
        $display("cycle %0d accept %0d pipe %0d src %0d %0d %0d en %b dst %0d we %0d count %0d", cycle, id,
                 command.pipe, command.src_a, command.src_b, command.src_c, command.read_en, command.dst,
                 command.write_en, command.count);
      if (command.pipe < PIPE_LOAD)
        pipe_queue[command.pipe].push_back(id);
      else if (command.pipe == PIPE_LOAD)
        load_queue.push_back(id);

      // a masked FMA0 command is followed by its mask command
      if (masked_fma0 && command.pipe == PIPE_FMA0) begin
        if (mask_owed)
          fail($sformatf("masked FMA0 command %0d issued before the mask command of the previous one", id));
        mask_owed = 1;
      end else if (command.pipe == PIPE_MASK)
        mask_owed = 0;

      // a load on a quiet lane is dispatched in the next cycle
      if (RULE_PER_LOAD && was_quiet && command.pipe == PIPE_LOAD)
        model.bound_sample(id, cycle + 1);

      if (was_quiet && command.pipe < PIPE_LOAD) begin
        request_armed  = 1;
        request_port   = read_port(command.pipe, 0);
        request_accept = cycle;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Pipes that consume operands
    // -------------------------------------------------------------------------

    // An arithmetic pipe takes the operands of one element together. A
    // masked FMA0 takes them only with an element of the mask, which the mask
    // pipe then takes in the same cycle.
    function void pipes_step(inout int transfers);
      bit masked;
      bit fma0_took;

      masked    = masked_fma0 && pipe_queue[PIPE_FMA0].size() > 0;
      fma0_took = 0;
      for (int pipe = 0; pipe < PIPE_LOAD; pipe++) begin
        vrf_command command;
        bit         allow;
        bit         all_valid;

        for (int s = 0; s < 3; s++)
          if (read_port(pipe, s) >= 0)
            vif.rd_ready[read_port(pipe, s)] = 0;
        allow = cycle >= pause_until[pipe] && noise_chance(pipe_ready[pipe]);
        if (masked && pipe == PIPE_FMA0)
          allow = allow && vif.rd_valid[R_MASK];
        // the mask follows every FMA0 take, whatever its own draw
        if (masked && pipe == PIPE_MASK)
          allow = fma0_took;

        if (pipe_queue[pipe].size() == 0) begin
          for (int s = 0; s < 3; s++)
            if (read_port(pipe, s) >= 0)
              vif.rd_ready[read_port(pipe, s)] = allow;
          continue;
        end

        command = model.get(pipe_queue[pipe][0]);

        // A pause at an element beyond its command's count would block the
        // pauses of later commands, so it is dropped once they arrive.
        while (pauses[pipe].size() > 0 && pauses[pipe][0].id < command.id)
          void'(pauses[pipe].pop_front());
        if (pauses[pipe].size() > 0 && pauses[pipe][0].id == command.id &&
            pauses[pipe][0].element == pipe_element[pipe]) begin
          pause_until[pipe] = cycle + pauses[pipe][0].cycles;
          void'(pauses[pipe].pop_front());
          allow = 0;
        end

        all_valid = 1;
        for (int s = 0; s < 3; s++)
          if (command.reads[s] && !vif.rd_valid[read_port(pipe, s)])
            all_valid = 0;
        for (int s = 0; s < 3; s++) begin
          bit others_valid;
          if (!command.reads[s])
            continue;
          others_valid = 1;
          for (int t = 0; t < 3; t++)
            if (t != s && command.reads[t] && !vif.rd_valid[read_port(pipe, t)])
              others_valid = 0;
          vif.rd_ready[read_port(pipe, s)] = allow && others_valid;
        end
        if (allow && all_valid) begin
          take_element(pipe, command, transfers);
          if (pipe == PIPE_FMA0)
            fma0_took = 1;
        end
      end
    endfunction

    function void take_element(int pipe, vrf_command command, inout int transfers);
      logic [63:0] operand [3];
      int          element;
      int          late;
      longint      counted;

      element = pipe_element[pipe];
      for (int s = 0; s < 3; s++) begin
        int         port;
        read_info_t info;
        string      message;
        operand[s] = '0;
        if (!command.reads[s])
          continue;
        port    = read_port(pipe, s);
        counted = model.event_low[0];
        message = model.check_read(port, vif.rd_data[port], first_valid[port], cycle, info);
        if (message != "")
          fail(message);
        else if (info.id != command.id || info.element != element)
          fail($sformatf("R%0d element %0d of command %0d taken with element %0d of command %0d",
                         port, info.element, info.id, element, command.id));

        // The model counts a bank read for every load follower, as in the
        // base revision. With ECO A a follower released element by element
        // may take the bypass instead, so that read is not certain.
        if (LOAD_BY_ELEMENT && model.event_low[0] > counted && info.producer_pipe == PIPE_LOAD &&
            element_rule(info.producer, info.delivered, first_valid[port]) != 1 &&
            info.delivered + SETTLE_CYCLES >= command.accept_cycle)
          model.event_low[0]--;
        timing_checks(port, info);
        if (trace[1])
          $display("cycle %0d R%0d command %0d element %0d first valid %0d", cycle, port, info.id,
                   info.element, first_valid[port]);
        if (info.id == held_reader) begin
          held_shown[port][element] = first_valid[port];
          held_taken[port][element] = cycle;
        end
        operand[s]         = vif.rd_data[port];
        last_present[port] = first_valid[port];
        last_taken[port]   = cycle;
        last_id[port]      = info.id;
        if (element == 0)
          port_first[command.id * READ_PORTS + port] = first_valid[port];
        port_last[command.id * READ_PORTS + port] = cycle;
        transfers++;
      end

      if (!take_first.exists(command.id)) begin
        take_first[command.id]  = cycle;
        shown_first[command.id] = last_present[read_port(pipe, 0)];
      end
      take_last[command.id] = cycle;

      if (command.writes) begin
        result_t result;
        late           = late_percent > 0 && noise_chance(late_percent) ? noise_range(1, 3) : 0;
        result.id      = command.id;
        result.element = element;
        result.data    = pipe_result(pipe, command.id, element, operand[0], operand[1], operand[2]);
        result.due     = cycle + pipe_latency(pipe) + late;
        results[write_port(pipe)].push_back(result);
      end

      pipe_element[pipe]++;
      if (pipe_element[pipe] == command.count) begin
        pipe_element[pipe] = 0;
        void'(pipe_queue[pipe].pop_front());
      end
    endfunction

    // Latency rules of chained reads, checked on each taken element
    function void timing_checks(int port, read_info_t info);
      int present;
      int rule;
      bit watched;
      present = first_valid[port];
      rule    = load_rule(info.delivered, present);
      watched = info.producer >= 0 && info.producer_pipe == PIPE_LOAD &&
                ((info.id == group_reader && info.producer == group_writer) || rule_readers.exists(info.id));
      if (RULE_PER_LOAD && info.producer >= 0 && info.producer_pipe == PIPE_LOAD) begin
        note_rule(port, info, watched);
        rule = sampled_rule(info.producer, present);
      end

      // With ECO A and LOAD_GROUPS clear each element is released in its
      // write slot, so nothing comes before the bypass delivers it.
      if (info.producer >= 0 && info.producer_pipe == PIPE_LOAD && rule == 0 && info.delivered >= 0 &&
          present < info.delivered + WRITE_TO_READER)
        fail($sformatf("R%0d element %0d presented %0d cycles after its load element, ahead of the bypass",
                       port, info.element, present - info.delivered));

      if (info.producer >= 0 && info.producer_pipe == PIPE_LOAD && rule == 1) begin
        if (info.group_done < 0)
          fail($sformatf("R%0d element %0d presented before its load group was complete", port, info.element));
        else if (present < info.group_done + LOAD_TO_FOLLOWER)
          fail($sformatf("R%0d element %0d presented %0d cycles after the last load element of its group",
                         port, info.element, present - info.group_done));
        if (info.group_done >= 0 && present - info.group_done < group_latency_min)
          group_latency_min = present - info.group_done;
      end

      if (info.id == group_reader && info.producer == group_writer && rule >= 0)
        follower_elements[rule]++;

      if (info.id == group_reader && info.producer == group_writer && info.group_done >= 0 && rule == 1) begin
        int bound;
        bit applies;
        bound   = info.group_done + LOAD_TO_FOLLOWER + info.element % 4;
        applies = 1;
        if (info.element > 0 && last_id[port] == info.id && last_taken[port] + 1 > bound)
          bound = last_taken[port] + 1;
        if (info.element == 0 && model.get(info.id).accept_cycle + 2 > info.group_done)
          applies = 0;
        if (applies) begin
          group_checks++;
          if (present > bound)
            fail($sformatf("R%0d load follower element %0d presented in cycle %0d, due by %0d",
                           port, info.element, present, bound));
        end
      end

      if (watched && info.delivered >= 0 && rule == 0 && reader_waits(port, info)) begin
        int bound;
        bound = info.delivered + WRITE_TO_READER + older_groups_live(info.producer, info.delivered + 1);
        load_checks++;
        if (present - info.delivered > load_latency_max)
          load_latency_max = present - info.delivered;
        if (present > bound)
          fail($sformatf("R%0d load follower element %0d presented %0d cycles after its load element, due by %0d",
                         port, info.element, present - info.delivered, bound - info.delivered));
      end

      if (info.id == chain_reader && info.producer == chain_writer && info.delivered >= 0 &&
          reader_waits(port, info)) begin
        chain_checks++;
        if (present - info.delivered > chain_latency_max)
          chain_latency_max = present - info.delivered;
        if (present > info.delivered + WRITE_TO_READER)
          fail($sformatf("R%0d chained element %0d presented %0d cycles after its write-back",
                         port, info.element, present - info.delivered));
      end
    endfunction

    // The reader waits when it took the previous element as soon as it came,
    // or for its first element, when it was accepted long before the write.
    function bit reader_waits(int port, read_info_t info);
      if (info.element > 0)
        return last_id[port] == info.id && last_taken[port] == last_present[port] &&
               last_present[port] <= info.delivered + 2;
      return model.get(info.id).accept_cycle + 20 <= info.delivered;
    endfunction

    // Element 0 of a follower that is dispatched in the cycle after its
    // command, released element by element. A load element written in the
    // follower's dispatch cycle or earlier is read from the bank, so it comes
    // at request to operand, one cycle after the bypass would bring it.
    function int first_due(int reader, int delivered);
      int accept;
      accept = model.get(reader).accept_cycle;
      if (delivered > accept)
        return delivered + WRITE_TO_READER;
      return accept + COMMAND_TO_OPERAND;
    endfunction

    // A read group of an older command can win the bank of a load element in
    // its write slot, so the write and its bypass come a cycle later for each
    // such group. A pipe counts when its group may be live in the slot, which
    // it is not once it took its last element by slot + 1, because a word is
    // taken two cycles after its grant at the soonest.
    function int older_groups_live(int load, int slot);
      bit live [int];
      foreach (pipe_queue[p])
        if (pipe_queue[p].size() > 0 && pipe_queue[p][0] < load)
          live[p] = 1;
      foreach (take_last[id])
        if (id < load && take_last[id] > slot + 1)
          live[model.get(id).pipe] = 1;
      return live.num();
    endfunction

    // -------------------------------------------------------------------------
    // LOAD_GROUPS
    // -------------------------------------------------------------------------

    // The ring and core clocks are asynchronous, so the core cycle in which a
    // CONTROL write lands is only known to lie between the request and its
    // response. The setting is unknown over that span.
    function void set_load_groups(int value);
      load_setting_t setting;
      setting.start = cycle;
      setting.value = control_writes > 0 ? -1 : value;
      if (load_settings[$].start == setting.start)
        load_settings[$] = setting;
      else if (load_settings[$].value != setting.value)
        load_settings.push_back(setting);
    endfunction

    function int load_groups_now();
      return load_settings[$].value;
    endfunction

    // Rule of a load follower's element that was delivered and shown in the
    // given cycles, whose release lies between: 1 groups of four, 0 element
    // by element, -1 either. The base revision always uses groups of four,
    // and ECO A without LOAD_GROUPS always releases element by element.
    function int load_rule(int first, int last);
      int value;
      if (!LOAD_BY_ELEMENT)
        return 1;
      if (!HAS_LOAD_GROUPS)
        return 0;
      if (first < 0)
        return -1;
      value = 0;
      foreach (load_settings[k])
        if (load_settings[k].start <= first)
          value = load_settings[k].value;
        else if (load_settings[k].start <= last && load_settings[k].value != value)
          return -1;
      return value;
    endfunction

    // Rule of a follower element of load command id, delivered and shown in
    // the given cycles
    function int element_rule(int id, int delivered, int present);
      if (RULE_PER_LOAD)
        return sampled_rule(id, present);
      return load_rule(delivered, present);
    endfunction

    // In stepping C the rule is the setting over the cycles in which the load
    // can have sampled it, else the rule that its followers have shown. The
    // sample is taken two cycles or more before a follower shows element 0.
    function int dispatch_rule(int id, int present);
      vrf_command load;
      int         last;
      load = model.get(id);
      last = load.sample_last;
      if (last < 0 || present - 2 < last)
        last = present - 2;
      if (last < load.sample_first)
        last = load.sample_first;
      return load_rule(load.sample_first, last);
    endfunction

    function int sampled_rule(int id, int present);
      int rule;
      rule = dispatch_rule(id, present);
      return rule >= 0 ? rule : model.get(id).rule_shown;
    endfunction

    // A follower element shows element by element when it comes before its
    // group could be released, and groups of four when a reader that waited
    // comes later than the bypass would bring it.
    function void note_rule(int port, read_info_t info, bit watched);
      int    present;
      int    shown;
      int    rule;
      string message;
      present = first_valid[port];
      shown   = -1;
      if (info.delivered < 0 || model.get(info.producer).dropped)
        return;
      if (info.group_done < 0 || present < info.group_done + LOAD_TO_FOLLOWER)
        shown = 0;
      else if (watched && reader_waits(port, info) && present > info.delivered + WRITE_TO_READER)
        shown = 1;
      else if (info.id == handover_reader && info.element == 0 && present > first_due(info.id, info.delivered))
        shown = 1;
      if (shown < 0)
        return;
      rule_evidence[shown]++;
      rule = dispatch_rule(info.producer, present);
      if (rule >= 0 && rule != shown)
        fail($sformatf("rule: R%0d element %0d of load command %0d released %s, dispatched %s",
                       port, info.element, info.producer, rule_name(shown), rule_name(rule)));
      message = model.show_rule(info.producer, shown, info.element);
      if (message != "")
        fail(message);
    endfunction

    // -------------------------------------------------------------------------
    // Write-backs and the load unit
    // -------------------------------------------------------------------------

    function void writeback_step(inout int transfers);
      for (int w = 0; w < W_LOAD; w++) begin
        vif.wr_valid[w] = 0;
        vif.wr_data[w]  = noise64();
        if (results[w].size() == 0 || results[w][0].due > cycle)
          continue;
        while (gaps[w].size() > 0 && gaps[w][0].id < results[w][0].id)
          void'(gaps[w].pop_front());
        if (gaps[w].size() > 0 && gaps[w][0].id == results[w][0].id && gaps[w][0].element == results[w][0].element) begin
          hold_until[w] = cycle + gaps[w][0].cycles;
          void'(gaps[w].pop_front());
        end
        if (cycle < hold_until[w])
          continue;
        vif.wr_valid[w] = 1;
        vif.wr_data[w]  = results[w][0].data;
        if (vif.wr_ready[w])
          deliver(w, transfers);
        else
          refused[w].push_back(cycle);
      end
    endfunction

    function void load_step(inout int transfers);
      int id;
      vif.wr_valid[W_LOAD] = 0;
      vif.wr_data[W_LOAD]  = noise64();
      if (load_queue.size() == 0)
        return;
      id = load_queue[0];
      while (pauses[PIPE_LOAD].size() > 0 && pauses[PIPE_LOAD][0].id < id)
        void'(pauses[PIPE_LOAD].pop_front());
      if (!load_holding && pauses[PIPE_LOAD].size() > 0 && pauses[PIPE_LOAD][0].id == id &&
          pauses[PIPE_LOAD][0].element == load_element) begin
        pause_until[PIPE_LOAD] = cycle + pauses[PIPE_LOAD][0].cycles;
        void'(pauses[PIPE_LOAD].pop_front());
      end
      if (!load_holding && (cycle < pause_until[PIPE_LOAD] || !noise_chance(load_percent)))
        return;
      load_holding         = 1;
      vif.wr_valid[W_LOAD] = 1;
      vif.wr_data[W_LOAD]  = load_word(id, load_element);
      if (!vif.wr_ready[W_LOAD]) begin
        refused[W_LOAD].push_back(cycle);
        return;
      end
      load_holding = 0;
      deliver(W_LOAD, transfers);
      load_element++;
      if (load_element == model.get(id).count) begin
        load_element = 0;
        void'(load_queue.pop_front());
      end
    endfunction

    function void deliver(int w, inout int transfers);
      string message;
      int    id;
      int    element;
      message = model.check_write(w, vif.wr_data[w], cycle, id, element);
      if (trace[1])
        $display("cycle %0d W%0d command %0d element %0d", cycle, w, id, element);
      if (message != "")
        fail(message);
      if (w < W_LOAD)
        void'(results[w].pop_front());
      if (id >= 0) begin
        if (!write_first.exists(id))
          write_first[id] = cycle;
        write_last[id] = cycle;
      end

      // the input buffer holds two elements, so element 2 enters after the
      // load's first bank write and therefore after its dispatch
      if (RULE_PER_LOAD && w == W_LOAD && element == 2)
        model.bound_sample(id, cycle);
      transfers++;
    endfunction

    // Nothing accepted is outstanding at the pipes or the load unit.
    function bit lane_idle();
      bit idle;
      idle = load_queue.size() == 0;
      for (int p = 0; p < PIPE_LOAD; p++)
        if (pipe_queue[p].size() > 0)
          idle = 0;
      for (int w = 0; w < W_LOAD; w++)
        if (results[w].size() > 0)
          idle = 0;
      return idle;
    endfunction

    function bit bench_idle();
      return lane_idle() && seq_queue.size() == 0 && !seq_holding;
    endfunction

    // Everything in flight is lost with the core reset.
    function void flush_core();
      model.core_reset(cycle);
      seq_queue.delete();
      seq_holding       = 0;
      vif.seq_cmd_valid = 0;
      for (int p = 0; p < PIPE_LOAD; p++) begin
        pipe_queue[p]   = {};
        pipe_element[p] = 0;
      end
      for (int p = 0; p <= PIPE_LOAD; p++)
        pauses[p] = {};
      for (int w = 0; w < W_LOAD; w++) begin
        results[w]    = {};
        gaps[w]       = {};
        hold_until[w] = 0;
      end
      load_queue.delete();
      load_element  = 0;
      load_holding  = 0;
      mask_owed     = 0;
      vif.wr_valid  = '0;
      request_armed = 0;
      chain_reader  = -1;
      group_reader  = -1;
      held_reader   = -1;
      set_load_groups(0);

      handover_reader = -1;
    endfunction

    // =========================================================================
    // Ring side, once a ring cycle at the falling edge
    // =========================================================================

    ring_request_t ring_tx [$];
    ring_result_t  ring_results [int];
    int            ring_next_tag;
    ring_packet_t  ring_last_in;
    bit            ring_last_live;
    bit            ring_last_ours;
    ring_request_t ring_last_request;
    bit            ring_holding;
    ring_request_t ring_held;
    int            ring_traffic;
    bit            ring_insist;
    int            ring_cycle;
    int            ring_bounces;
    int            ring_release_cycle;
    bit            ring_lost_at_reset;
    int            ring_responses;

    function ring_packet_t ring_out_packet();
      return {vif.ring_out_valid, vif.ring_out_resp, vif.ring_out_write, vif.ring_out_error,
              vif.ring_out_node, vif.ring_out_addr, vif.ring_out_data};
    endfunction

    function ring_packet_t random_packet(bit valid);
      ring_packet_t packet;
      packet       = {noise32(), noise32()};
      packet.valid = valid;
      if (valid && !packet.resp && packet.node == NODE_ID)
        packet.node = NODE_ID + 6'd1;
      return packet;
    endfunction

    function void ring_step();
      ring_packet_t out;
      ring_packet_t packet;
      bit           live;

      ring_cycle++;
      live = vif.ring_high_edges >= 2;
      out  = ring_out_packet();
      if (trace[0])
        $display("ring %0d live %0d in %h out %h holding %0d", ring_cycle, live, ring_last_in, out, ring_holding);

      if (!live) begin
        if (ring_cycle > 2 && out.valid !== 1'b0)
          fail("ring_out valid while the ring is in reset");
        if (ring_holding || ring_last_ours)
          ring_lost_at_reset = 1;
        if (ring_holding)
          ring_lose(ring_held);
        if (ring_last_ours)
          ring_lose(ring_last_request);
        ring_holding   = 0;
        ring_last_ours = 0;
        ring_last_live = 0;
        vif.ring_in    = random_packet(noise_chance(50));
        return;
      end

      if ($isunknown(out.valid))
        fail("ring_out valid is unknown");
      else if (!ring_last_live) begin
        ring_release_cycle = ring_cycle;
        if (out.valid)
          fail("ring_out carries a packet captured in ring reset");
      end else if (ring_last_in.valid && !(ring_last_in.resp == 0 && ring_last_in.node == NODE_ID)) begin
        if (out !== ring_last_in)
          fail($sformatf("ring packet %h left as %h", ring_last_in, out));
      end else if (ring_last_in.valid) begin
        if (out === ring_last_in) begin
          // after a ring reset the core side may still finish a request
          ring_bounces++;
          if (!ring_holding && !(ring_lost_at_reset && ring_cycle <= ring_release_cycle + 8))
            fail("request to this node passed on while the node held none");
          // it comes back after a trip round the ring
          if (ring_last_ours) begin
            if (ring_results[ring_last_request.tag].passes == 0)
              ring_results[ring_last_request.tag].first_passed = ring_cycle;
            ring_results[ring_last_request.tag].passes++;
            ring_last_request.not_before = ring_cycle + 4;
            ring_tx.push_front(ring_last_request);
          end
        end else begin
          // the slot carries the answer to an earlier request or to this one
          bit held_before;
          held_before = ring_holding;
          if (held_before && out.valid)
            ring_response(out);
          else if (held_before)
            fail("request taken while the node held an earlier one");
          ring_holding                           = 1;
          ring_held                              = ring_last_request;
          ring_results[ring_held.tag].taken       = 1;
          ring_results[ring_held.tag].taken_time  = $realtime;
          ring_results[ring_held.tag].taken_cycle = ring_cycle;
          ring_lost_at_reset                      = 0;
          if (!held_before && out.valid)
            ring_response(out);
        end
      end else if (out.valid)
        ring_response(out);

      // next packet onto the ring
      ring_last_ours = 0;
      if (ring_tx.size() > 0 && ring_tx[0].not_before <= ring_cycle &&
          (ring_tx[0].foreign || ring_insist || !ring_holding)) begin
        ring_request_t request;
        request      = ring_tx.pop_front();
        packet       = random_packet(1);
        packet.resp  = 0;
        packet.write = request.write;
        packet.addr  = request.addr;
        packet.data  = request.data;
        if (!request.foreign) begin
          packet.node                = NODE_ID;
          request.epoch              = core_epoch;
          request.core_reset_at_send = !vif.core_rst_n;
          request.core_reset_age     = $realtime - core_reset_time;
          request.core_recent        = $realtime - core_release_time < 4 * RING_PERIOD_NS;
          request.quiet_at_send      = model.quiet(cycle) && bench_idle();
          request.exact_at_send      = model.predict(request.addr, request.quiet_at_send, request.value_at_send);
          if (request.write)
            model.write_sent(request.addr, request.quiet_at_send);
          if (request.write && request.addr == CSR_CONTROL) begin
            control_writes++;
            set_load_groups(-1);
          end
          if (ring_results[request.tag].sends == 0) begin
            ring_results[request.tag].first_sent = ring_cycle;
            ring_results[request.tag].sent_time  = $realtime;
          end
          ring_results[request.tag].sends++;
          ring_last_ours    = 1;
          ring_last_request = request;
        end
      end else
        packet = random_packet(noise_chance(ring_traffic));
      vif.ring_in    = packet;
      ring_last_in   = packet;
      ring_last_live = 1;
    endfunction

    function void ring_lose(ring_request_t request);
      ring_results[request.tag].done = 1;
      ring_results[request.tag].lost = 1;
      if (request.write)
        model.write_lost(request.addr, request.data);
      if (request.write && request.addr == CSR_CONTROL) begin
        control_writes--;
        set_load_groups(-1);
      end
    endfunction

    function void ring_response(ring_packet_t out);
      ring_request_t request;
      if (!ring_holding) begin
        fail($sformatf("ring packet %h inserted with no request held", out));
        return;
      end
      request      = ring_held;
      ring_holding = 0;
      ring_responses++;
      if (out.resp !== 1'b1 || out.node !== NODE_ID || out.write !== request.write || out.addr !== request.addr ||
          $isunknown(out.error) || (request.write && out.data !== '0))
        fail($sformatf("ring response %h does not match request write %0d addr %h", out, request.write, request.addr));
      ring_results[request.tag].done  = 1;
      ring_results[request.tag].error = out.error;
      ring_results[request.tag].data  = out.data;
      check_register_response(request, out.error, out.data);
    endfunction

    // A core reset during a request allows an error response, or a normal
    // one read before or after the reset.
    function void check_register_response(ring_request_t request, logic error, logic [31:0] data);
      bit    overlap;
      bit    must_error;
      bit    quiet_now;
      logic  load_groups;
      string message;

      overlap    = request.core_reset_at_send || request.core_recent || core_epoch != request.epoch ||
                   !vif.core_rst_n;
      must_error = request.core_reset_at_send && core_epoch == request.epoch && !vif.core_rst_n &&
                   request.core_reset_age > 3 * RING_PERIOD_NS;
      quiet_now  = model.quiet(cycle) && bench_idle() && request.quiet_at_send;

      if (request.write && request.addr == CSR_CONTROL) begin
        control_writes--;
        if (overlap)
          set_load_groups(request.data[1] ? -1 : 0);
        else
          set_load_groups(error === 1'b0 ? int'(request.data[1]) : -1);
      end

      // LOAD_GROUPS is checked here, because the model knows CONTROL bit 0 alone
      load_groups = 1'b0;
      if (HAS_LOAD_GROUPS && request.addr == CSR_CONTROL && !request.write) begin
        load_groups = data[1];
        data[1]     = 1'b0;
      end

      if (!model.mapped(request.addr)) begin
        if (error !== 1'b1)
          fail($sformatf("request to unmapped address %h answered without error", request.addr));
        return;
      end
      if (must_error) begin
        if (error !== 1'b1)
          fail($sformatf("request to %h answered without error while the core is in reset", request.addr));
        return;
      end
      if (overlap) begin
        if (error === 1'b1 || request.write)
          return;
        if (request.exact_at_send && request.addr != CSR_STATUS && data !== request.value_at_send &&
            data !== '0)
          fail($sformatf("good response across a core reset reads %h from %h, expected %h or 0",
                         data, request.addr, request.value_at_send));
        return;
      end
      if (error !== 1'b0) begin
        fail($sformatf("error response to register %h", request.addr));
        return;
      end
      if (request.write)
        model.write_done(request.addr, request.data);
      else begin
        if (HAS_LOAD_GROUPS && request.addr == CSR_CONTROL && control_writes == 0) begin
          if (load_groups_now() < 0)
            set_load_groups(int'(load_groups));
          else if (load_groups !== 1'(load_groups_now()))
            fail($sformatf("CONTROL bit 1 reads %0d, expected %0d", load_groups, load_groups_now()));
        end
        message = model.check_register(request.addr, data, quiet_now);
        if (message != "")
          fail(message);
      end
    endfunction

    // =========================================================================
    // Ring requests from the tests
    // =========================================================================

    function int ring_send(bit write, logic [7:0] addr, logic [31:0] data, int delay = 0);
      ring_request_t request;
      int            tag;
      tag                = ring_next_tag++;
      request            = '{default: 0};
      request.tag        = tag;
      request.write      = write;
      request.addr       = addr;
      request.data       = data;
      request.not_before = ring_cycle + delay;
      ring_results[tag]  = '{default: 0};
      ring_tx.push_back(request);
      return tag;
    endfunction

    task automatic ring_wait(int tag, output ring_result_t result);
      for (int t = 0; !ring_results[tag].done; t++) begin
        if (t > RING_TIMEOUT) begin
          fail($sformatf("no response to ring request %0d", tag));
          end_bench();
        end
        @(ring_done);
      end
      result = ring_results[tag];
    endtask

    task automatic csr_write(logic [7:0] addr, logic [31:0] data);
      ring_result_t result;
      ring_wait(ring_send(1, addr, data), result);
    endtask

    task automatic csr_read(logic [7:0] addr, output logic [31:0] data);
      ring_result_t result;
      ring_wait(ring_send(0, addr, addr), result);
      data = result.data;
    endtask

    // =========================================================================
    // Commands from the tests
    // =========================================================================

    function void issue(int pipe, int src_a, int src_b, int src_c, bit [2:0] read_en,
                                  int dst, bit write_en, int count, int not_before = 0);
      command_t command;
      command.pipe       = pipe;
      command.src_a      = src_a;
      command.src_b      = src_b;
      command.src_c      = src_c;
      command.read_en    = read_en;
      command.dst        = dst;
      command.write_en   = write_en;
      command.count      = count;
      command.not_before = not_before;
      seq_queue.push_back(command);
    endfunction

    // Fields that a pipe ignores are filled at random.
    function void issue_load(int dst, int count);
      issue(PIPE_LOAD, random_range(0, 31), random_range(0, 31), random_range(0, 31),
            3'(random32()), dst, 1, count);
    endfunction

    function void issue_store(int src, int count);
      issue(PIPE_STORE, src, random_range(0, 31), random_range(0, 31),
            {2'(random32()), 1'b1}, random_range(0, 31), 1'(random32()), count);
    endfunction

    function void issue_mask(int src, int count);
      issue(PIPE_MASK, src, random_range(0, 31), random_range(0, 31),
            {2'(random32()), 1'b1}, random_range(0, 31), 1'(random32()), count);
    endfunction

    function void issue_fma(int pipe, int a, int b, int c, bit [2:0] read_en,
                                      int dst, bit write_en, int count);
      issue(pipe, a, b, c, read_en | 3'b001, dst, write_en, count);
    endfunction

    function void issue_alu(int a, int b, bit [1:0] read_en, int dst, bit write_en, int count);
      issue(PIPE_ALU, a, b, random_range(0, 31), {1'(random32()), read_en | 2'b01}, dst, write_en, count);
    endfunction

    // A masked FMA0 command and the mask command whose elements it takes its
    // operands with. The mask command must come before the next FMA0 command,
    // because that one waits at the head of the queue for the FMA0 ports.
    function void issue_masked_fma(int a, int dst, int count, int mask, int mask_not_before = 0);
      issue(PIPE_FMA0, a, random_range(0, 31), random_range(0, 31), 3'b001, dst, 1, count);
      issue(PIPE_MASK, mask, random_range(0, 31), random_range(0, 31), {2'(random32()), 1'b1},
            random_range(0, 31), 1'(random32()), count, mask_not_before);
    endfunction

    // A command that reads target on the given read port alone. Operand a
    // reads other where the port is a later operand, and nothing is written.
    function void issue_reader(int port, int target, int count, int other);
      int       pipe;
      int       src [3];
      bit [2:0] read_en;
      pipe    = read_pipe(port);
      src     = '{other, other, other};
      read_en = 3'b001;
      for (int s = 0; s < 3; s++)
        if (read_port(pipe, s) == port) begin
          src[s]     = target;
          read_en[s] = 1'b1;
        end
      case (pipe)
        PIPE_FMA0, PIPE_FMA1: issue_fma(pipe, src[0], src[1], src[2], read_en, 0, 0, count);
        PIPE_ALU:             issue_alu(src[0], src[1], read_en[1:0], 0, 0, count);
        PIPE_MASK:            issue_mask(target, count);
        default:              issue_store(target, count);
      endcase
    endfunction

    // A command that writes target through the given write port, reading
    // source on operand a.
    function void issue_writer(int port, int target, int count, int source);
      case (port)
        W_FMA0:  issue_fma(PIPE_FMA0, source, 0, 0, 3'b001, target, 1, count);
        W_FMA1:  issue_fma(PIPE_FMA1, source, 0, 0, 3'b001, target, 1, count);
        W_ALU:   issue_alu(source, 0, 2'b01, target, 1, count);
        default: issue_load(target, count);
      endcase
    endfunction

    function int write_pipe(int port);
      return port == W_LOAD ? PIPE_LOAD : port;
    endfunction

    function int read_pipe(int port);
      if (port < 6)
        return port < 3 ? PIPE_FMA0 : PIPE_FMA1;
      if (port < 8)
        return PIPE_ALU;
      return port == R_MASK ? PIPE_MASK : PIPE_STORE;
    endfunction

    function int pick_count();
      case (random_range(0, 9))
        0:       return 1;
        1:       return 8;
        2:       return 64;
        3:       return random_range(1, 4);
        4:       return random_range(5, 17);
        5:       return random_range(60, 64);
        default: return random_range(1, 64);
      endcase
    endfunction

    function void issue_random(int registers = 32);
      int       pipe;
      int       src [3];
      bit [2:0] read_en;
      int       dst;
      int       roll;
      int       count;
      roll = random_range(0, 99);
      pipe = roll < 18 ? PIPE_FMA0 : roll < 36 ? PIPE_FMA1 : roll < 54 ? PIPE_ALU :
             roll < 64 ? PIPE_MASK : roll < 77 ? PIPE_STORE : roll < 97 ? PIPE_LOAD : random_range(6, 7);
      for (int s = 0; s < 3; s++)
        src[s] = random_range(0, registers - 1);
      if (chance(25))
        src[1] = chance(50) ? src[0] : (src[0] + 16) % 32;
      if (chance(15))
        src[2] = chance(50) ? src[0] : src[1];
      dst     = random_range(0, registers - 1);
      read_en = {1'(random32()), 1'(random32()), 1'b1};
      count   = pick_count();
      case (pipe)
        PIPE_FMA0, PIPE_FMA1: issue_fma(pipe, src[0], src[1], src[2], read_en, dst, chance(85), count);
        PIPE_ALU:             issue_alu(src[0], src[1], read_en[1:0], dst, chance(85), count);
        PIPE_MASK:            issue_mask(src[0], count);
        PIPE_STORE:           issue_store(src[0], count);
        PIPE_LOAD:            issue_load(dst, count);
        default:              issue(pipe, src[0], src[1], src[2], read_en, dst, 1, count);
      endcase
    endfunction

    function void pause(int pipe, int id, int element, int cycles);
      pause_t entry;
      entry.id      = id;
      entry.element = element;
      entry.cycles  = cycles;
      pauses[pipe].push_back(entry);
    endfunction

    // A write-back that is late at the port, while the pipe runs on
    function void gap(int port, int id, int element, int cycles);
      pause_t entry;
      entry.id      = id;
      entry.element = element;
      entry.cycles  = cycles;
      gaps[port].push_back(entry);
    endfunction

    // -------------------------------------------------------------------------
    // Traffic settings
    // -------------------------------------------------------------------------

    function void set_traffic(int ready, int load, int late, int gap);
      for (int p = 0; p < PIPE_LOAD; p++)
        pipe_ready[p] = ready;
      load_percent = load;
      late_percent = late;
      seq_percent  = 100 - gap;
    endfunction

    function void random_traffic();
      for (int p = 0; p < PIPE_LOAD; p++)
        pipe_ready[p] = chance(30) ? 100 : random_range(25, 95);
      load_percent = chance(30) ? 100 : random_range(30, 95);
      late_percent = chance(50) ? 0 : random_range(5, 30);
      seq_percent  = random_range(40, 100);
    endfunction

    // =========================================================================
    // Common steps
    // =========================================================================

    // Every task that waits through other tasks also waits once itself, on
    // its first line, because the simulator's optimizer otherwise carries a
    // constant assigned before a loop past a loop that calls a waiting task.
    task automatic wait_cycles(int cycles);
      repeat (cycles) @(core_done);
    endtask

    task automatic wait_quiet(int limit = 30000);
      int start;
      start = cycle;
      while (!(bench_idle() && model.quiet(cycle))) begin
        if (cycle - start > limit) begin
          fail("the lane did not become idle");
          end_bench();
        end
        @(core_done);
      end
      align();
    endtask

    // Traffic after an idle lane starts in the same slot phase and with the
    // same per-cycle choices, however long the ring took before, so that a
    // random start of the crossing does not change the scenario.
    task automatic align();
      while (cycle % 16 != 0)
        @(core_done);
      noise_state = {random32(), random32() | 32'h1};
    endtask

    task automatic wait_ring();
      while (ring_tx.size() > 0 || ring_holding)
        @(ring_done);
    endtask

    task automatic wait_issued();
      while (seq_queue.size() > 0 || seq_holding)
        @(core_done);
    endtask

    task automatic load_registers(int first, int last);
      set_traffic(100, 100, 0, 0);
      for (int r = first; r <= last; r++)
        issue_load(r, ELEMENTS);
      wait_quiet();
    endtask

    task automatic check_registers(int first, int last);
      set_traffic(100, 100, 0, 0);
      for (int r = first; r <= last; r++)
        issue_store(r, ELEMENTS);
      wait_quiet();
    endtask

    task automatic start_counting();
      @(core_done);
      wait_quiet();
      csr_write(CSR_CONTROL, 32'h1);
      csr_write(CSR_BANK_ACCESSES, 32'h0);
      csr_write(CSR_CONFLICT_STALLS, 32'h0);
      csr_write(CSR_CHAIN_STALLS, 32'h0);
      align();
    endtask

    task automatic read_registers(output logic [31:0] values [5]);
      @(core_done);
      wait_quiet();
      for (int a = 0; a < 5; a++)
        csr_read(8'(a), values[a]);
    endtask

    // Core reset asserted between clock edges, released after a falling edge
    task automatic core_reset_pulse(int hold_cycles);
      @(posedge vif.core_clk);
      #(period_ns / 4.0);
      vif.core_rst_n      = 0;
      core_epoch++;
      core_reset_time = $realtime;
      flush_core();
      wait_cycles(hold_cycles);
      vif.core_rst_n    = 1;
      core_release_time = $realtime;
    endtask

    task automatic ring_reset_pulse(int hold_cycles, real offset_ns);
      @(posedge vif.ring_clk);
      #(offset_ns);
      vif.ring_rst_n = 0;
      repeat (hold_cycles) @(ring_done);
      vif.ring_rst_n = 1;
    endtask

    // =========================================================================
    // Tests
    // =========================================================================

    // -------------------------------------------------------------------------
    // Sustained workload
    // -------------------------------------------------------------------------

    // Every pipe gets back-to-back commands of 64 elements. With the pipes
    // dispatched one cycle apart in the order FMA0, FMA1, ALU, MASK, STORE and
    // LOAD, the registers below put the 14 streams in distinct slots, with the
    // two slots behind the load's left free in case its data arrive late. Each
    // write alternates between two registers congruent modulo 16, so every
    // pipe keeps its slots from one command to the next.
    task automatic test_workload();
      localparam int ROUNDS = 6;
      int   start;
      int   finish;
      real  window_rate;
      real  run_rate;

      @(core_done);

      load_registers(1, 1);
      load_registers(4, 6);
      load_registers(8, 8);
      load_registers(13, 15);
      load_registers(17, 17);
      load_registers(20, 20);
      start_counting();

      set_traffic(100, 100, 0, 0);
      all_ports_first = -1;
      all_ports_last  = -1;
      start           = cycle;
      for (int round = 0; round < ROUNDS; round++) begin
        int pair;
        pair = (round % 2) * 16;
        issue_fma(PIPE_FMA0, 4, 5, 6, 3'b111, pair + 0, 1, ELEMENTS);
        issue_fma(PIPE_FMA1, 20, 8, 13, 3'b111, pair + 2, 1, ELEMENTS);
        issue_alu(15, 1, 2'b11, pair + 3, 1, ELEMENTS);
        issue_mask(17, ELEMENTS);
        issue_store(14, ELEMENTS);
        issue_load(pair + 7, ELEMENTS);
      end
      wait_quiet();
      finish = cycle;
      while (finish > start && cumulative[finish - 1] == cumulative[finish - 2])
        finish--;

      if (all_ports_first < 0) begin
        window_rate = 0.0;
        fail("no cycle with all 14 ports transferring");
      end else
        window_rate = real'(cumulative[all_ports_last - 1] - cumulative[all_ports_first - 2]) /
                      real'(all_ports_last - all_ports_first + 1);
      run_rate = real'(cumulative[finish - 1] - cumulative[start - 1]) / real'(finish - start);
      $display("workload: window cycles %0d to %0d, run cycles %0d to %0d",
               all_ports_first, all_ports_last, start + 1, finish);
      $display("FIGURE accesses_per_cycle %0.3f", window_rate);
      $display("FIGURE accesses_per_cycle_run %0.3f", run_rate);
      finish_counters(1, 1);
    endtask

    // Registers at the end of a test, with the stall counts that must be zero
    task automatic finish_counters(bit conflicts_free = 0, bit chains_free = 0);
      logic [31:0] values [5];

      @(core_done);

      wait_quiet();
      if (conflicts_free)
        model.expect_no_events(1);
      if (chains_free)
        model.expect_no_events(2);
      read_registers(values);
      $display("counters: bank accesses %0d, conflict stalls %0d, chain stalls %0d",
               values[CSR_BANK_ACCESSES], values[CSR_CONFLICT_STALLS], values[CSR_CHAIN_STALLS]);
    endtask

    // -------------------------------------------------------------------------
    // Random traffic with back-pressure on every port
    // -------------------------------------------------------------------------

    task automatic test_random();
      @(core_done);
      load_registers(0, 31);
      start_counting();
      ring_traffic = 30;
      // the last phase keeps to six registers, so most commands meet
      for (int phase = 0; phase < 4; phase++) begin
        random_traffic();
        for (int n = 0; n < 70; n++) begin
          issue_random(phase == 3 ? 6 : 32);
          if (n % 20 == 7)
            void'(ring_send(0, 8'(random_range(0, 4)), 0));
        end
        wait_issued();
      end
      wait_quiet();
      wait_ring();
      finish_counters();
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // Bank conflicts and congruent operands
    // -------------------------------------------------------------------------

    task automatic run_alone(int pipe, int a, int b, int c, bit [2:0] read_en, int dst);
      int id;
      int d;
      int span;
      int bound;
      int src [3];

      @(core_done);

      wait_quiet();
      id = model.next_id();
      if (pipe == PIPE_ALU)
        issue_alu(a, b, read_en[1:0], dst, 1, ELEMENTS);
      else
        issue_fma(pipe, a, b, c, read_en, dst, 1, ELEMENTS);
      wait_quiet();
      src   = '{a, b, c};
      d     = max_offset(pipe, src, model.get(id).read_en);
      span  = take_last[id] - take_first[id];
      // each of the SKEW_DEPTH + 1 entries of operand a is held 4 + d cycles
      bound = ((ELEMENTS - 1) * (4 + d) + SKEW_DEPTH) / (SKEW_DEPTH + 1);
      if (bound < ELEMENTS - 1)
        bound = ELEMENTS - 1;
      $display("congruent: pipe %0d v%0d v%0d v%0d offset %0d, 64 elements taken in %0d cycles",
               pipe, a, b, c, d, span + 1);
      if (span > bound)
        fail($sformatf("command %0d took %0d cycles for 64 elements, bound %0d", id, span + 1, bound + 1));
    endtask

    task automatic test_conflict();
      int mask_id;
      int reads [$];
      int next_write;
      logic [31:0] value;

      @(core_done);

      load_registers(0, 15);

      // the same register or congruent registers on two or three ports
      run_alone(PIPE_FMA0, 7, 7, 7, 3'b111, 20);
      run_alone(PIPE_FMA1, 3, 19, 3, 3'b111, 21);
      run_alone(PIPE_ALU, 9, 9, 0, 3'b011, 22);
      run_alone(PIPE_FMA0, 1, 17, 2, 3'b111, 23);
      run_alone(PIPE_FMA1, 5, 6, 21, 3'b111, 24);
      run_alone(PIPE_FMA0, 10, 0, 26, 3'b101, 25);
      run_alone(PIPE_FMA1, 12, 12, 0, 3'b011, 26);
      check_registers(20, 26);

      // two streams in neighbouring slots: a stalled older stream collides
      start_counting();
      set_traffic(100, 100, 0, 0);
      mask_id = model.next_id();
      issue_mask(0, ELEMENTS);
      issue_store(0, ELEMENTS);
      pause(PIPE_MASK, mask_id, 10, 2);
      pause(PIPE_MASK, mask_id, 30, 2);
      pause(PIPE_MASK, mask_id, 50, 2);
      wait_quiet();
      csr_read(CSR_CONFLICT_STALLS, value);
      if (value == 0)
        fail("no conflict stall counted for two streams sharing a slot");

      // A nearly full slot map with no loads and no dependencies must not
      // conflict. A destination L + 4 registers above a source modulo 16 puts
      // the write stream in the slot of that operand, so it is avoided.
      start_counting();
      next_write = 16;
      for (int round = 0; round < 5; round++) begin
        for (int pipe = 0; pipe < PIPE_LOAD; pipe++) begin
          int src [3];
          int count;
          int dst;
          reads.delete();
          for (int s = 0; s < 3; s++) begin
            do
              src[s] = random_range(0, 15);
            while (src[s] inside {reads});
            reads.push_back(src[s]);
          end
          dst = next_write;
          while (((dst - src[0]) & 15) == pipe_latency(pipe) + 4 ||
                 ((dst - src[1]) & 15) == pipe_latency(pipe) + 4 ||
                 (pipe != PIPE_ALU && ((dst - src[2]) & 15) == pipe_latency(pipe) + 4))
            dst = dst == 31 ? 16 : dst + 1;
          count = round == 0 ? ELEMENTS : random_range(24, 64);
          case (pipe)
            PIPE_FMA0, PIPE_FMA1: issue_fma(pipe, src[0], src[1], src[2], 3'b111, dst, 1, count);
            PIPE_ALU:             issue_alu(src[0], src[1], 2'b11, dst, 1, count);
            PIPE_MASK:            issue_mask(src[0], count);
            default:              issue_store(src[0], count);
          endcase
          if (pipe <= PIPE_ALU)
            next_write = dst == 31 ? 16 : dst + 1;
        end
      end
      wait_quiet();
      for (int id = mask_id + 2; id < model.next_id(); id++)
        if (take_last[id] - take_first[id] != model.get(id).count - 1)
          fail($sformatf("command %0d on a full slot map took %0d cycles for %0d elements",
                         id, take_last[id] - take_first[id] + 1, model.get(id).count));
      finish_counters(1, 0);

      // FMA commands whose write slot was once given while another pipe's
      // read group still held it
      start_counting();
      mask_id = model.next_id();
      issue_fma(PIPE_FMA0, 12, 14, 3, 3'b111, 16, 1, 64);
      issue_fma(PIPE_FMA1, 14, 15, 5, 3'b111, 17, 1, 64);
      issue_fma(PIPE_FMA0, 13, 3, 5, 3'b111, 18, 1, 31);
      issue_fma(PIPE_FMA1, 3, 0, 1, 3'b111, 19, 1, 46);
      issue_fma(PIPE_FMA0, 6, 10, 0, 3'b111, 20, 1, 31);
      issue_fma(PIPE_FMA1, 5, 10, 0, 3'b111, 21, 1, 35);
      issue_fma(PIPE_FMA0, 11, 7, 13, 3'b111, 22, 1, 26);
      issue_fma(PIPE_FMA1, 13, 4, 8, 3'b111, 23, 1, 62);
      wait_quiet();
      for (int id = mask_id; id < model.next_id(); id++)
        if (take_last[id] - take_first[id] != model.get(id).count - 1 ||
            write_last[id] - write_first[id] != model.get(id).count - 1)
          fail($sformatf("command %0d with distinct slots took %0d cycles to read and %0d to write %0d elements",
                         id, take_last[id] - take_first[id] + 1, write_last[id] - write_first[id] + 1,
                         model.get(id).count));
      finish_counters(1, 0);

      // A reader ahead of a writer of its register, on every read port and
      // arithmetic write port, keeps full rate on both sides.
      start_counting();
      for (int port = 0; port < READ_PORTS; port++)
        for (int w = 0; w < W_LOAD; w++) begin
          int first;
          if (read_pipe(port) == write_pipe(w))
            continue;
          wait_quiet();
          first = model.next_id();
          issue_reader(port, 4, ELEMENTS, 9);
          issue_writer(w, 4, ELEMENTS, 6);
          wait_quiet();
          if (take_last[first] - take_first[first] != ELEMENTS - 1 ||
              take_last[first + 1] - take_first[first + 1] != ELEMENTS - 1 ||
              write_last[first + 1] - write_first[first + 1] != ELEMENTS - 1)
            fail($sformatf("R%0d ahead of W%0d took %0d cycles, W%0d took %0d to read and %0d to write",
                           port, w, take_last[first] - take_first[first] + 1, w,
                           take_last[first + 1] - take_first[first + 1] + 1,
                           write_last[first + 1] - write_first[first + 1] + 1));
        end
      finish_counters(1, 0);

      // one register on several operands, and stalled streams in the slot
      // of a waiting command
      test_square();
      test_slot_wait();
    endtask

    // -------------------------------------------------------------------------
    // Operands on one register, alone on the lane
    // -------------------------------------------------------------------------

    // Each operand reads d cycles late, with d the smallest offset that gives
    // it a slot of its own, so every operand of element i is shown by cycle
    // accept + 5 + d_max + i and all are taken together. The write-back of
    // element i follows its take after L cycles. A write stream whose slot
    // meets an operand slot of its own command loses the bank to the older
    // read group and moves back one slot, once for each such slot that it
    // meets, and each lost cycle delays the write-backs by one through the
    // two-entry buffer.
    task automatic square(int pipe, int a, int b, int c, bit [2:0] read_en, int dst);
      vrf_command command;
      int         id;
      int         accept;
      int         d;
      int         src [3];
      int         offset [3];
      int         slots [$];
      int         write_slot;
      int         stalls;
      int         bound;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      id = model.next_id();
      if (pipe == PIPE_ALU)
        issue_alu(a, b, read_en[1:0], dst, 1, ELEMENTS);
      else
        issue_fma(pipe, a, b, c, read_en, dst, 1, ELEMENTS);
      wait_quiet();

      // slots relative to the bank of operand a in the first group cycle
      command = model.get(id);
      accept  = command.accept_cycle;
      src     = '{a, b, c};
      d       = max_offset(pipe, src, command.read_en);
      for (int s = 0; s < 3; s++) begin
        offset[s] = operand_offset(pipe, src, command.read_en, s);
        if (command.reads[s])
          slots.push_back((src[s] - offset[s]) & 15);
      end
      write_slot = (dst - d - pipe_latency(pipe) - 4) & 15;
      stalls     = 0;
      while (((write_slot - stalls) & 15) inside {slots})
        stalls++;
      bound = accept + COMMAND_TO_OPERAND + d + ELEMENTS - 1 + pipe_latency(pipe) + stalls;

      $display("square: pipe %0d v%0d v%0d v%0d (read %b, offsets %0d %0d %0d) to v%0d, %0d own slots in the way",
               pipe, a, b, c, {command.reads[2], command.reads[1], command.reads[0]}, offset[0], offset[1], offset[2],
               dst, stalls);
      $display("square: operand a after %0d cycles, 64 elements taken in %0d cycles, last write-back %0d cycles after the command, bound %0d",
               shown_first[id] - accept, take_last[id] - take_first[id] + 1, write_last[id] - accept, bound - accept);
      if (shown_first[id] > accept + COMMAND_TO_OPERAND)
        fail($sformatf("command %0d showed operand a %0d cycles after it was accepted", id, shown_first[id] - accept));
      if (take_first[id] > accept + COMMAND_TO_OPERAND + d || take_last[id] - take_first[id] != ELEMENTS - 1)
        fail($sformatf("command %0d took its operands in cycles %0d to %0d after it was accepted, due %0d to %0d",
                       id, take_first[id] - accept, take_last[id] - accept, COMMAND_TO_OPERAND + d,
                       COMMAND_TO_OPERAND + d + ELEMENTS - 1));
      if (write_last[id] > bound)
        fail($sformatf("command %0d wrote its last element %0d cycles after it was accepted, bound %0d",
                       id, write_last[id] - accept, bound - accept));
    endtask

    task automatic test_square();
      @(core_done);

      load_registers(0, 15);

      // write slots clear of the operands
      square(PIPE_FMA0, 1, 1, 0, 3'b111, 20);
      square(PIPE_FMA0, 5, 5, 4, 3'b111, 21);
      square(PIPE_FMA0, 3, 3, 3, 3'b111, 22);
      square(PIPE_FMA1, 1, 1, 0, 3'b111, 23);
      square(PIPE_FMA1, 3, 3, 3, 3'b111, 24);
      square(PIPE_ALU, 9, 9, 0, 3'b011, 25);

      // write slot on an operand slot of the same command
      square(PIPE_FMA0, 1, 1, 0, 3'b111, 26);
      square(PIPE_FMA0, 3, 3, 3, 3'b111, 27);
      square(PIPE_FMA1, 5, 5, 4, 3'b111, 28);
      square(PIPE_ALU, 6, 7, 0, 3'b011, 29);
      square(PIPE_FMA1, 5, 5, 4, 3'b111, 30);
      check_registers(20, 30);
    endtask

    // -------------------------------------------------------------------------
    // A stalled stream in the slot of a waiting command
    // -------------------------------------------------------------------------

    // A read group without credits keeps its next element n and moves back a
    // slot each cycle, as the rotations of a waiting command do, so a command
    // that wants register r + n + 1 finds its slot taken in every cycle. It is
    // held only by that stalled stream from the cycle after its acceptance,
    // dispatched in the cycle after SLOT_WAIT_LIMIT such cycles, and shows its
    // first operand 4 cycles after that.
    function int check_slot_wait(int id, string what);
      int accept;
      int shown;
      accept = model.get(id).accept_cycle;
      shown  = shown_first.exists(id) ? shown_first[id] : -1;
      $display("slot wait: %s accepted in cycle %0d, first operand %0d cycles later, due %0d", what, accept,
               shown - accept, COMMAND_TO_OPERAND + SLOT_WAIT_LIMIT);
      if (shown < 0 || shown > accept + COMMAND_TO_OPERAND + SLOT_WAIT_LIMIT)
        fail($sformatf("%s showed its first operand %0d cycles after it was accepted, due %0d", what,
                       shown - accept, COMMAND_TO_OPERAND + SLOT_WAIT_LIMIT));
      else if (shown == accept + COMMAND_TO_OPERAND)
        fail($sformatf("%s was not held by the slot test", what));
      else if (shown < accept + COMMAND_TO_OPERAND + SLOT_WAIT_LIMIT)
        fail($sformatf("%s was dispatched after %0d cycles held by the slot test", what,
                       shown - accept - COMMAND_TO_OPERAND));
      return shown - accept;
    endfunction

    // A store whose consumer stops after 3 elements is granted SKEW_DEPTH + 1
    // more and stalls, so an ALU command on v13 then finds the slot of its
    // operand a taken in every cycle until the consumer resumes.
    localparam int STALLED_STORE = 2;
    localparam int STORE_HELD_AT = 3 + SKEW_DEPTH + 1;
    localparam int BEHIND_STORE  = (STALLED_STORE + STORE_HELD_AT + 1) % 16;

    task automatic stall_store(output int resume);
      int store;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      store = model.next_id();
      issue_store(STALLED_STORE, ELEMENTS);
      pause(PIPE_STORE, store, 3, 400);
      while (!take_first.exists(store))
        @(core_done);
      wait_cycles(12);
      resume = pause_until[PIPE_STORE];
    endtask

    task automatic slot_wait_store(output int cycles);
      int alu;
      int resume;

      @(core_done);

      stall_store(resume);
      alu = model.next_id();
      issue_alu(BEHIND_STORE, 0, 2'b01, 20, 1, ELEMENTS);
      wait_quiet();
      cycles = check_slot_wait(alu, $sformatf("ALU command on v%0d behind a store on v%0d held at element %0d",
                                              BEHIND_STORE, STALLED_STORE, STORE_HELD_AT));
      if (!shown_first.exists(alu) || shown_first[alu] >= resume)
        fail("the ALU command did not start while the store consumer held st_ready low");
    endtask

    // First operand of an ALU command that reads operand a alone behind the
    // stalled store, counted from cycle start. Cycle t is not counted when an
    // advancing stream at slot passing[t] also takes the read slot or, unless
    // it is a context of the ALU write port, the write slot. The command is
    // dispatched in the cycle after the last counted one, which then stands
    // for cycle 1 of the pipeline.
    function int slot_wait_due(int start, int dst, int passing [int], bit own_port, output int met);
      int counted;
      int t;
      int read_slot;
      int write_slot;
      counted = 0;
      met     = 0;
      t       = start - 1;
      while (counted < SLOT_WAIT_LIMIT) begin
        t++;
        read_slot  = (BEHIND_STORE - t - 1) & 15;
        write_slot = (read_slot + dst - BEHIND_STORE - LATENCY_ALU - 4) & 15;
        if (passing.exists(t) && (passing[t] == read_slot || (!own_port && passing[t] == write_slot)))
          met++;
        else
          counted++;
      end
      return t + COMMAND_TO_OPERAND;
    endfunction

    function void check_slot_due(int id, int from, string since, int due, int met, string stream, int resume);
      int    shown;
      string what;
      shown = shown_first.exists(id) ? shown_first[id] : -1;
      what  = $sformatf("ALU command on v%0d behind a stalled store", BEHIND_STORE);
      $display("slot wait: %s showed its first operand %0d cycles after %s, due %0d, with %0d cycles met by %s",
               what, shown - from, since, due - from, met, stream);
      if (shown != due)
        fail($sformatf("%s showed its first operand %0d cycles after %s, due exactly %0d (%0d counted cycles, %0d met by %s)",
                       what, shown - from, since, due - from, SLOT_WAIT_LIMIT, met, stream));
      if (shown < 0 || shown >= resume)
        fail($sformatf("the %s did not start while the store consumer held st_ready low", what));
    endfunction

    // An 8-element load runs while the ALU command waits. A cycle in which
    // the load wrote in the previous cycle and now takes a slot of the
    // command is a wait for a stream that advances, so it is not counted.
    // Each load element is granted its bank in the cycle after its delivery.
    task automatic slot_wait_load();
      vrf_command load;
      int         load_id;
      int         alu;
      int         resume;
      int         passing [int];
      int         met;
      int         due;

      @(core_done);

      stall_store(resume);
      load_id = model.next_id();
      issue_load(25, 8);
      pause(PIPE_LOAD, load_id, 0, 2);
      alu = load_id + 1;
      issue_alu(BEHIND_STORE, 0, 2'b01, 20, 1, ELEMENTS);
      wait_quiet();

      load = model.get(load_id);
      for (int t = load.delivered[0] + 2; t <= load.delivered[load.count - 1] + 1; t++) begin
        int written;
        bit wrote;
        written = 0;
        wrote   = 0;
        for (int i = 0; i < load.count; i++) begin
          if (load.delivered[i] + 1 < t)
            written++;
          if (load.delivered[i] + 1 == t - 1)
            wrote = 1;
        end
        if (wrote)
          passing[t] = (load.dst + written - t) & 15;
      end
      due = slot_wait_due(model.get(alu).accept_cycle + 1, model.get(alu).dst, passing, 0, met);
      if (met == 0)
        fail("the load never took a slot of the waiting ALU command");
      check_slot_due(alu, model.get(alu).accept_cycle, "it was accepted", due, met,
                     $sformatf("a load on v%0d", load.dst), resume);
    endtask

    // Both ALU write contexts are taken while the ALU command waits. The
    // active one stops for 40 cycles after 4 elements and the pending one
    // writes a single element. Cycles without a free context are not
    // counted, so the count starts when the pending context moves up, in the
    // cycle after the active one writes its last element. The context that
    // moved up then holds its predicted slot, which was set by the grant of
    // its only read.
    task automatic slot_wait_context();
      int active;
      int pending;
      int alu;
      int resume;
      int freed;
      int predicted;
      int passing [int];
      int met;
      int due;

      @(core_done);

      stall_store(resume);
      active = model.next_id();
      issue_alu(5, 0, 2'b01, 23, 1, 8);
      gap(W_ALU, active, 4, 40);
      pending = active + 1;
      issue_alu(7, 0, 2'b01, 20, 1, 1);
      alu = active + 2;
      issue_alu(BEHIND_STORE, 0, 2'b01, 24, 1, 8);
      wait_quiet();

      freed     = write_last[active] + 2;
      predicted = (model.get(pending).dst - (shown_first[pending] - GRANT_TO_OPERAND) - LATENCY_ALU - 4) & 15;
      for (int t = freed; t <= write_last[pending] + 1; t++)
        passing[t] = predicted;
      due = slot_wait_due(freed, model.get(alu).dst, passing, 1, met);
      if (freed - model.get(alu).accept_cycle - 1 <= SLOT_WAIT_LIMIT)
        fail($sformatf("the ALU command waited only %0d cycles for a write context",
                       freed - model.get(alu).accept_cycle - 1));
      check_slot_due(alu, freed - 1, "the last write of the active ALU context", due, met,
                     "the context that moved up", resume);
    endtask

    // A masked FMA0 command runs out of credits before its mask command is
    // given, so the mask command wants the slot of the stalled FMA0 operand.
    // The second pair follows the issue order that the interface asks for.
    task automatic slot_wait_mask(output int cycles);
      int fma;
      int fma_register;
      int mask_register;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      masked_fma0   = 1;
      fma_register  = 11;
      mask_register = (fma_register + SKEW_DEPTH + 2) % 16;
      fma           = model.next_id();
      issue_masked_fma(fma_register, 21, ELEMENTS, mask_register, cycle + 16);
      issue_masked_fma(fma_register, 22, ELEMENTS, mask_register);
      wait_quiet();
      masked_fma0 = 0;
      cycles = check_slot_wait(fma + 1, $sformatf("mask command on v%0d behind a masked FMA0 on v%0d held at element %0d",
                                                  mask_register, fma_register, SKEW_DEPTH + 1));
      for (int id = fma; id < fma + 4; id++)
        if (model.get(id).complete_cycle < 0)
          fail($sformatf("command %0d did not complete", id));
    endtask

    task automatic test_slot_wait();
      int store_cycles;
      int mask_cycles;

      @(core_done);

      load_registers(0, 15);
      load_registers(23, 25);
      slot_wait_store(store_cycles);
      slot_wait_mask(mask_cycles);
      $display("FIGURE slot_wait_to_operand_cycles %0d", store_cycles > mask_cycles ? store_cycles : mask_cycles);
      slot_wait_load();
      slot_wait_context();
      check_registers(20, 25);
    endtask

    // -------------------------------------------------------------------------
    // Back-to-back commands on every pipe
    // -------------------------------------------------------------------------

    task automatic back_to_back(int pipe, int a, int b, int c, int dst);
      int first;
      int span;
      int pair;
      int port;
      int gap;
      int read_gap;
      int write_gap;
      int skip;
      int start;
      int late;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      first = model.next_id();
      for (int n = 0; n < 4; n++) begin
        pair = (n % 2) * 16;
        case (pipe)
          PIPE_FMA0, PIPE_FMA1: issue_fma(pipe, a + pair, b + pair, c + pair, 3'b111, dst + pair, 1, ELEMENTS);
          PIPE_ALU:             issue_alu(a + pair, b + pair, 2'b11, dst + pair, 1, ELEMENTS);
          PIPE_MASK:            issue_mask(a + pair, ELEMENTS);
          PIPE_STORE:           issue_store(a + pair, ELEMENTS);
          default:              issue_load(dst + pair, ELEMENTS);
        endcase
      end

      // the third command waits at the head while the first runs
      while (!(take_first.exists(first) || write_first.exists(first)))
        @(core_done);
      wait_cycles(20);
      if (vif.seq_busy[pipe] !== 1'b1)
        fail($sformatf("seq_busy[%0d] low while a command for that pipe waits", pipe));
      wait_quiet();

      // Every command boundary is seamless on each read port, where element 0
      // of the next command is shown in the cycle after the last element of
      // the one before is taken.
      read_gap = 0;
      for (int n = 0; n < 3; n++)
        for (int s = 0; s < 3; s++) begin
          port = read_port(pipe, s);
          if (port < 0 || !model.get(first + n).reads[s])
            continue;
          gap = port_first[(first + n + 1) * READ_PORTS + port] - port_last[(first + n) * READ_PORTS + port] - 1;
          if (gap > read_gap)
            read_gap = gap;
          if (gap != 0)
            fail($sformatf("R%0d showed element 0 of command %0d %0d cycles after the last element of command %0d",
                           port, first + n + 1, gap + 1, first + n));
        end

      // A write port keeps its ready high through the four commands, because
      // a bank write that slips at a boundary leaves two elements in the
      // two-entry buffer and ready falls. The first load may lose a cycle at
      // its start, because its data fill the input buffer before the stream
      // begins. That is cycle 2 after the command, in which the stream makes
      // its first bank write.
      write_gap = 0;
      late      = 0;
      if (write_port(pipe) >= 0) begin
        skip      = pipe == PIPE_LOAD ? 1 : 0;
        write_gap = write_last[first + 3] - write_first[first + skip] + 1 - (4 - skip) * ELEMENTS;
        start     = pipe == PIPE_LOAD ? model.get(first).accept_cycle + 2 : write_first[first] - 1;
        foreach (refused[write_port(pipe)][k])
          if (refused[write_port(pipe)][k] > start && refused[write_port(pipe)][k] <= write_last[first + 3])
            late++;
        if (late > 0)
          fail($sformatf("W%0d refused %0d elements between the four commands", write_port(pipe), late));
      end
      $display("back-to-back: pipe %0d, largest gap at a command boundary %0d cycles on the read ports, %0d cycles lost on the write port, %0d elements refused",
               pipe, read_gap, write_gap, late);
      if (read_gap > boundary_gap)
        boundary_gap = read_gap;
      if (write_gap > boundary_gap)
        boundary_gap = write_gap;

      if (pipe == PIPE_LOAD) begin
        span = write_last[first + 3] - write_first[first + 1];
        for (int n = 0; n < 3; n++)
          if (write_first[first + n + 1] != write_last[first + n] + 1)
            fail($sformatf("load data of command %0d did not follow command %0d at once", first + n + 1, first + n));
        if (span != 3 * ELEMENTS - 1)
          fail($sformatf("three back-to-back loads of 64 took %0d cycles", span + 1));
      end else begin
        span = take_last[first + 3] - take_first[first];
        if (span != 4 * ELEMENTS - 1)
          fail($sformatf("pipe %0d took %0d cycles for four back-to-back commands of 64", pipe, span + 1));
        if (pipe <= PIPE_ALU && write_last[first + 3] - write_first[first] != 4 * ELEMENTS - 1)
          fail($sformatf("pipe %0d write-backs of four commands spread over %0d cycles",
                         pipe, write_last[first + 3] - write_first[first] + 1));
      end
      $display("back-to-back: pipe %0d, elements from the first command on in %0d cycles", pipe, span + 1);
    endtask

    task automatic test_back_to_back();
      int          first;
      logic [31:0] status;
      ring_result_t result;

      @(core_done);

      load_registers(0, 15);
      back_to_back(PIPE_FMA0, 1, 2, 3, 4);
      back_to_back(PIPE_FMA1, 5, 6, 7, 8);
      back_to_back(PIPE_ALU, 9, 10, 0, 11);
      back_to_back(PIPE_MASK, 12, 0, 0, 0);
      back_to_back(PIPE_STORE, 13, 0, 0, 0);
      back_to_back(PIPE_LOAD, 0, 0, 0, 14);
      $display("FIGURE boundary_gap_cycles %0d", boundary_gap);

      // a waiting command shows in STATUS
      wait_quiet();
      first = model.next_id();
      issue_store(1, ELEMENTS);
      issue_store(2, 8);
      pause(PIPE_STORE, first, 2, 400);
      while (!take_first.exists(first))
        @(core_done);
      wait_cycles(10);
      csr_read(CSR_STATUS, status);
      if (status[PIPE_STORE] !== 1'b1 || status[6] !== 1'b0)
        fail($sformatf("STATUS reads %h while a store command waits", status));
      wait_quiet();

      // short commands on every pipe at once
      for (int n = 0; n < 60; n++) begin
        int count;
        int src [3];
        int dst;
        count = chance(50) ? 1 : 8;
        for (int s = 0; s < 3; s++)
          src[s] = random_range(0, 15);
        dst = random_range(16, 31);
        case (n % 6)
          0:       issue_fma(PIPE_FMA0, src[0], src[1], src[2], 3'b111, dst, 1, count);
          1:       issue_fma(PIPE_FMA1, src[0], src[1], src[2], 3'b111, dst, 1, count);
          2:       issue_alu(src[0], src[1], 2'b11, dst, 1, count);
          3:       issue_mask(dst, count);
          4:       issue_store(dst, count);
          default: issue_load(src[0], count);
        endcase
      end
      wait_quiet();
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // Element counts 1, 8 and 64 and context reuse
    // -------------------------------------------------------------------------

    task automatic test_counts();
      int first;

      @(core_done);

      load_registers(0, 31);
      start_counting();

      // load of one element, then a store of the whole register
      set_traffic(100, 100, 0, 0);
      issue_load(5, 1);
      issue_store(5, ELEMENTS);
      issue_mask(5, 1);
      wait_quiet();

      // writer of 8 with a follower of 64, writer of 64 with a follower of 1
      issue_alu(20, 21, 2'b11, 6, 1, 8);
      issue_fma(PIPE_FMA0, 6, 7, 8, 3'b111, 22, 1, ELEMENTS);
      load_percent = 40;
      issue_load(9, ELEMENTS);
      issue_store(9, 1);
      issue_fma(PIPE_FMA1, 13, 0, 0, 3'b001, 14, 1, 1);
      issue_alu(14, 23, 2'b11, 15, 1, 8);
      issue_mask(15, ELEMENTS);
      wait_quiet();

      // a load context is reused while followers of its first use wait
      load_percent = 100;
      first        = model.next_id();
      issue_load(10, 1);
      issue_store(10, ELEMENTS);
      issue_load(11, 1);
      issue_load(12, ELEMENTS);
      issue_mask(12, 8);
      issue_load(10, 8);
      issue_store(10, 8);
      pause(PIPE_LOAD, first, 0, 40);
      pause(PIPE_STORE, first + 1, 1, 30);
      wait_quiet();

      // mixed counts across writers and followers
      random_traffic();
      for (int n = 0; n < 50; n++) begin
        int counts [3];
        int dst;
        int src [3];
        counts = '{1, 8, 64};
        dst    = random_range(0, 31);
        for (int s = 0; s < 3; s++)
          src[s] = random_range(0, 31);
        case (random_range(0, 3))
          0:       issue_load(dst, counts[random_range(0, 2)]);
          1:       issue_alu(src[0], src[1], 2'b11, dst, 1, counts[random_range(0, 2)]);
          2:       issue_fma(PIPE_FMA0, src[0], src[1], src[2], 3'b111, dst, 1, counts[random_range(0, 2)]);
          default: issue_fma(PIPE_FMA1, src[0], src[1], src[2], 3'b011, dst, 1, counts[random_range(0, 2)]);
        endcase
        case (random_range(0, 2))
          0:       issue_store(dst, counts[random_range(0, 2)]);
          1:       issue_mask(dst, counts[random_range(0, 2)]);
          default: issue_alu(dst, src[2], 2'b11, random_range(0, 31), 1, counts[random_range(0, 2)]);
        endcase
      end
      wait_quiet();
      finish_counters();
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // Chaining through the bypass
    // -------------------------------------------------------------------------

    // A writer's read group runs at most SKEW_DEPTH + 1 + L + 1 elements ahead
    // of its write stream, so each destination sits at least one register
    // more than that above every source modulo 16. The read group then never
    // meets the write stream on a bank, whatever the pauses do to the distance
    // between them, and a waiting reader can always take the bypass.
    task automatic chain(int writer_pipe, int a, int b, int c, bit [2:0] read_en, int dst, int reader_pipe);
      int          writer;
      int          reader;
      logic [31:0] value;

      @(core_done);

      start_counting();
      set_traffic(100, 100, 0, 0);
      writer = model.next_id();
      reader = writer + 1;
      if (writer_pipe == PIPE_ALU)
        issue_alu(a, b, read_en[1:0], dst, 1, ELEMENTS);
      else
        issue_fma(writer_pipe, a, b, c, read_en, dst, 1, ELEMENTS);
      if (reader_pipe == PIPE_STORE)
        issue_store(dst, ELEMENTS);
      else
        issue_mask(dst, ELEMENTS);
      chain_writer = writer;
      chain_reader = reader;
      // The reader falls behind, and single-cycle gaps in the write-backs
      // then take one element off its lag each, so that it catches up with
      // a bank word and a bypass word arriving at one edge. The gaps are
      // made at the write port and not in the pipe, because a pipe pause
      // would stall the writer's own read group into the reader's slot.
      pause(writer_pipe, writer, 0, 24);
      pause(writer_pipe, writer, 10, 8);
      pause(reader_pipe, reader, 16, 12);
      pause(reader_pipe, reader, 44, 10);
      for (int element = 20; element < ELEMENTS; element += 3)
        gap(write_port(writer_pipe), writer, element, 1);
      wait_quiet();
      chain_reader = -1;
      csr_read(CSR_CHAIN_STALLS, value);
      if (value == 0)
        fail("no chain stall counted for a reader that waited for its writer");
    endtask

    // The reader waits on operand a for a writer whose data are held back,
    // while the previous command of its own pipe writes the register of
    // operand b at full rate, well ahead of the reader. The writes of both
    // streams land in distinct banks, so the reader must take the bypass for
    // operand a as soon as the first word arrives.
    task automatic chain_behind_own(int pipe, int writer_pipe);
      int resume;
      int writer;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      writer  = model.next_id();
      resume  = cycle + 110;
      hold_until[write_port(pipe)]        = resume;
      hold_until[write_port(writer_pipe)] = resume + 10;
      if (writer_pipe == PIPE_ALU)
        issue_alu(22, 23, 2'b11, 12, 1, ELEMENTS);
      else
        issue_fma(writer_pipe, 22, 23, 24, 3'b111, 12, 1, ELEMENTS);
      if (pipe == PIPE_ALU) begin
        issue_alu(25, 26, 2'b11, 8, 1, ELEMENTS);
        issue_alu(12, 8, 2'b11, 0, 0, ELEMENTS);
      end else begin
        issue_fma(pipe, 25, 26, 27, 3'b111, 8, 1, ELEMENTS);
        issue_fma(pipe, 12, 8, 0, 3'b011, 0, 0, ELEMENTS);
      end
      chain_writer = writer;
      chain_reader = writer + 2;
      wait_quiet();
      chain_reader = -1;
    endtask

    // A reader on every port of the other pipes follows an arithmetic
    // writer that holds back its first element. The reader records the
    // writer at dispatch and must keep that record until the writer has
    // passed each element, or it reads the old value from the bank.
    task automatic chain_every_port();
      int writers [3];

      @(core_done);

      writers = '{PIPE_FMA0, PIPE_FMA1, PIPE_ALU};
      foreach (writers[k])
        for (int port = 0; port < READ_PORTS; port++) begin
          int writer;
          if (read_pipe(port) == writers[k])
            continue;
          wait_quiet();
          set_traffic(100, 100, 0, 0);
          writer = model.next_id();
          issue_writer(writers[k], 12, ELEMENTS, 14);
          issue_reader(port, 12, ELEMENTS, 13);
          pause(writers[k], writer, 0, 20);
        end
      wait_quiet();
    endtask

    task automatic test_chain();
      @(core_done);
      load_registers(0, 31);
      chain(PIPE_ALU, 20, 0, 0, 3'b001, 0, PIPE_STORE);
      chain(PIPE_FMA0, 21, 0, 0, 3'b001, 2, PIPE_MASK);
      chain(PIPE_FMA1, 20, 21, 22, 3'b111, 3, PIPE_STORE);
      chain(PIPE_ALU, 25, 26, 0, 3'b011, 5, PIPE_MASK);
      chain_behind_own(PIPE_FMA0, PIPE_ALU);
      chain_behind_own(PIPE_FMA1, PIPE_ALU);
      chain_behind_own(PIPE_ALU, PIPE_FMA0);
      chain_every_port();
      $display("FIGURE write_to_reader_cycles %0d", chain_latency_max);
      $display("chain: %0d elements checked against the write-to-reader limit", chain_checks);
      if (chain_checks < 64)
        fail($sformatf("only %0d chained elements met the waiting condition", chain_checks));

      // two operands from two writers and one from the bank
      random_traffic();
      issue_fma(PIPE_FMA0, 1, 2, 0, 3'b011, 4, 1, ELEMENTS);
      issue_alu(5, 6, 2'b11, 7, 1, ELEMENTS);
      issue_fma(PIPE_FMA1, 4, 7, 8, 3'b111, 9, 1, ELEMENTS);
      issue_store(9, ELEMENTS);
      wait_quiet();
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // Write after read and write after write
    // -------------------------------------------------------------------------

    function void race_writer(int target, int kind, int count);
      case (kind)
        0:       issue_fma(PIPE_FMA0, target, target + 16, random_range(1, 4), 3'b111, target, 1, count);
        1:       issue_alu(random_range(1, 4), target, 2'b11, target, 1, count);
        default: issue_load(target, count);
      endcase
    endfunction

    // Readers take the target on one, two or three ports, with offsets.
    function void race_reader(int target, int count);
      case (random_range(0, 3))
        0:       issue_fma(PIPE_FMA1, random_range(1, 4), target, target, 3'b111, 5, 1, count);
        1:       issue_fma(PIPE_FMA1, target, target, target, 3'b111, 6, 1, count);
        2:       issue_mask(target, count);
        default: issue_store(target, count);
      endcase
    endfunction

    task automatic test_hazards();
      @(core_done);
      load_registers(0, 31);
      start_counting();

      // write after read: slow readers ahead of fast writers
      set_traffic(100, 100, 0, 0);
      pipe_ready[PIPE_STORE] = 30;
      pipe_ready[PIPE_MASK]  = 40;
      issue_store(3, ELEMENTS);
      issue_load(3, ELEMENTS);
      issue_mask(4, ELEMENTS);
      issue_fma(PIPE_FMA0, 5, 6, 7, 3'b111, 4, 1, ELEMENTS);
      issue_alu(8, 8, 2'b11, 8, 1, ELEMENTS);
      issue_fma(PIPE_FMA1, 9, 10, 11, 3'b111, 12, 1, ELEMENTS);
      issue_alu(12, 0, 2'b01, 9, 1, ELEMENTS);
      issue_store(9, ELEMENTS);
      wait_quiet();

      // write after write: a slow older writer and a fast younger one
      set_traffic(100, 30, 0, 0);
      issue_load(16, ELEMENTS);
      issue_alu(1, 2, 2'b11, 16, 1, 8);
      issue_store(16, ELEMENTS);
      issue_fma(PIPE_FMA0, 13, 14, 15, 3'b111, 17, 1, ELEMENTS);
      issue_load(17, 16);
      issue_mask(17, ELEMENTS);
      issue_load(18, ELEMENTS);
      issue_load(18, 32);
      issue_fma(PIPE_FMA1, 19, 20, 21, 3'b111, 18, 1, 24);
      issue_store(18, ELEMENTS);
      wait_quiet();

      // Races on four registers. FMA0, ALU and the load unit write, FMA1,
      // MASK and STORE read, and every element differs, so an access that
      // leaves its place in command order reads or leaves a wrong value.
      // The slow side alternates: writers ahead of close readers, readers
      // ahead of close writers, and a slow writer ahead of a fast one.
      for (int phase = 0; phase < 3; phase++) begin
        set_traffic(100, 100, 0, 0);
        if (phase == 0) begin
          pipe_ready[PIPE_FMA0] = 35;
          pipe_ready[PIPE_ALU]  = 35;
          load_percent          = 35;
        end else if (phase == 1) begin
          pipe_ready[PIPE_FMA1]  = 30;
          pipe_ready[PIPE_MASK]  = 30;
          pipe_ready[PIPE_STORE] = 30;
        end else
          pipe_ready[PIPE_FMA0] = 30;
        // A slow stream keeps several elements ahead through its credits,
        // so the streams that race it are long.
        for (int n = 0; n < 30; n++) begin
          int target;
          target = random_range(1, 4);
          if (phase == 1)
            race_reader(target, random_range(24, 64));
          race_writer(target, phase == 2 ? 0 : random_range(0, 2), phase == 0 ? pick_count() : random_range(24, 64));
          if (phase == 2)
            race_writer(target, random_range(1, 2), random_range(24, 64));
          race_reader(target, pick_count());
        end
        wait_quiet();
      end

      // both kinds at random with back-pressure everywhere
      for (int n = 0; n < 70; n++) begin
        if (n % 10 == 0)
          random_traffic();
        issue_random(8);
      end
      wait_quiet();
      finish_counters();
      check_registers(0, 31);

      // write after read on every read port, the reader stalled by its
      // consumer at elements 8, 24 and 40 while the writer catches up
      set_traffic(100, 100, 0, 0);
      for (int port = 0; port < READ_PORTS; port++)
        for (int w = 0; w < WRITE_PORTS; w++) begin
          int reader;
          if (read_pipe(port) == write_pipe(w))
            continue;
          reader = model.next_id();
          issue_reader(port, 3, ELEMENTS, 30);
          issue_writer(w, 3, ELEMENTS, 29);
          for (int element = 1; element < ELEMENTS; element += 16)
            pause(read_pipe(port), reader, element, 12);
          wait_quiet();
        end
      check_registers(3, 3);

      // write after write on every pair of write ports, the older writer
      // pausing so that the younger one catches up
      for (int older = 0; older < WRITE_PORTS; older++)
        for (int younger = 0; younger < WRITE_PORTS; younger++) begin
          int first;
          if (older == younger)
            continue;
          first = model.next_id();
          issue_writer(older, 3, ELEMENTS, 29);
          issue_writer(younger, 3, ELEMENTS, 28);
          issue_store(3, ELEMENTS);
          for (int element = 4; element < ELEMENTS; element += 17)
            pause(write_pipe(older), first, element, 20);
          wait_quiet();
        end

      // Two ports promote their pending contexts in one cycle, where the
      // younger pending write follows the older one on the same register
      // and the older one's data come long after.
      for (int older = 0; older < W_LOAD; older++)
        for (int younger = 0; younger < W_LOAD; younger++)
          for (int skew = -1; skew <= 1; skew++) begin
            int first;
            int resume;
            if (older == younger)
              continue;
            wait_quiet();
            first  = model.next_id();
            resume = cycle + 30;
            hold_until[older]   = resume;
            hold_until[younger] = resume + skew;
            issue_writer(older, 10, 4, 20);
            issue_writer(younger, 11, 4, 21);
            issue_writer(older, 3, 8, 22);
            issue_writer(younger, 3, 8, 23);
            issue_store(3, 8);
            pause(write_pipe(older), first + 2, 0, 60);
            wait_quiet();
          end
    endtask

    // -------------------------------------------------------------------------
    // Followers of the load port
    // -------------------------------------------------------------------------

    task automatic load_follow(int dst, int count, int follower_port, int follower_count, int percent);
      int writer;

      @(core_done);

      set_traffic(100, percent, 0, 0);
      writer       = model.next_id();
      group_writer = writer;
      group_reader = writer + 1;
      issue_load(dst, count);
      issue_reader(follower_port, dst, follower_count, 30);
      pause(PIPE_LOAD, writer, 3, 6);
      pause(PIPE_LOAD, writer, 13, 9);
      wait_quiet();
      group_reader = -1;
    endtask

    // An FMA1 write of element 0 follows the load, and the next FMA1 command
    // reads the register. Its acceptance in the cycle in which the write-back
    // is accepted puts its dispatch in the cycle of that write or later, so
    // the write stream has ended and is not recorded. The reader follows the
    // load, which holds back element 1. With groups of four the reader waits
    // for the first group, and element by element it waits at element 1.
    // The reader takes v19 on operand a or on operand c.
    task automatic load_follow_after_end(int phase, int delay, int port = R_FMA1_A);
      int load;
      int reader;
      int resume;
      int checks;
      bit groups;
      int shown;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      load   = model.next_id();
      reader = load + 2;
      resume = cycle + 40 + phase;
      groups = load_rule(cycle, cycle) == 1;
      checks = load_checks;
      if (!groups) begin
        group_writer = load;
        group_reader = reader;
      end
      hold_until[W_FMA1] = resume;
      issue_load(19, 8);
      pause(PIPE_LOAD, load, 1, 80);
      issue_fma(PIPE_FMA1, 20, 21, 22, 3'b111, 19, 1, 1);
      if (port == R_FMA1_C)
        issue(PIPE_FMA1, 20, 21, 19, 3'b101, 0, 0, 8, resume + delay);
      else
        issue(PIPE_FMA1, 19, 20, 21, 3'b001, 0, 0, 8, resume + delay);
      wait_quiet();
      group_reader = -1;
      shown        = port_first[reader * READ_PORTS + port];
      if (model.get(reader).accept_cycle != resume + delay || write_first[load + 1] != resume)
        fail($sformatf("command %0d or its write-back was not accepted in cycle %0d", reader, resume));
      else if (groups && shown < model.get(load).delivered[3] + LOAD_TO_FOLLOWER)
        fail($sformatf("R%0d element 0 of command %0d presented in cycle %0d, before the load's first group",
                       port, reader, shown));
      else if (!groups && load_checks == checks)
        fail($sformatf("R%0d command %0d did not wait for element 1 of the load", port, reader));
    endtask

    // An ALU command reads a load on operand a and an FMA0 write-back on
    // operand b. The write-back stops at element hold_at and the load at
    // element load_at, and both resume in chosen cycles, so the reader's
    // group is held by operand b while the load writes around the element
    // of operand a. Every element from hold_at on is checked against the
    // latest cycle that the rules allow.
    localparam int HELD_COUNT = 8;
    localparam int HELD_LOAD  = 9;
    localparam int HELD_WRITE = 17;

    task automatic load_follow_held(int hold_at, int load_at, int skew);
      int load;
      int writer;
      int resume;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      load        = model.next_id();
      writer      = load + 1;
      held_reader = load + 2;
      for (int p = 0; p < READ_PORTS; p++)
        for (int i = 0; i < ELEMENTS; i++) begin
          held_shown[p][i] = -1;
          held_taken[p][i] = -1;
        end
      issue_load(HELD_LOAD, HELD_COUNT);
      issue_fma(PIPE_FMA0, 1, 2, 3, 3'b111, HELD_WRITE, 1, HELD_COUNT);
      issue_alu(HELD_LOAD, HELD_WRITE, 2'b11, 0, 0, HELD_COUNT);
      pause(PIPE_LOAD, load, load_at, 1000);
      gap(W_FMA0, writer, hold_at, 1000);
      while (!(pause_until[PIPE_LOAD] > cycle + 100 && hold_until[W_FMA0] > cycle + 100))
        @(core_done);

      // both streams resume from registers that settled long before
      wait_cycles(30);
      resume                 = cycle + 2;
      pause_until[PIPE_LOAD] = resume;
      hold_until[W_FMA0]     = resume + 1 + skew;
      wait_quiet();
      check_held_follower(held_reader, hold_at,
                          $sformatf("held by operand b at element %0d, load stopped at element %0d, write-back offset %0d",
                                    hold_at, load_at, skew + 1));
      held_reader = -1;
    endtask

    // Element i is granted by the first cycle with a credit after the grant
    // of element i - 1 and not before each writer's bank write of element i.
    // An operand shows a bypass word 2 cycles after the grant and a bank word
    // 3 cycles after, and a follower of a load released by groups reads the
    // bank from the second cycle after the group's last write.
    function void check_held_follower(int id, int from, string what);
      vrf_command command;
      int         grant;
      int         ports [3];
      int         pipe;

      command = model.get(id);
      pipe    = command.pipe;
      grant   = command.accept_cycle + 1 + SLOT_WAIT_LIMIT + 1;
      if (from > 0) begin
        grant = held_shown[read_port(pipe, 0)][from - 1] - 2;
        for (int s = 1; s < 3; s++)
          if (command.reads[s] && held_shown[read_port(pipe, s)][from - 1] - 2 < grant)
            grant = held_shown[read_port(pipe, s)][from - 1] - 2;
      end

      for (int i = from; i < command.count; i++) begin
        int write [3];
        bit bypass [3];
        grant++;
        for (int s = 0; s < 3; s++) begin
          int         producer;
          vrf_command writer;
          write[s]  = -1;
          bypass[s] = 0;
          if (!command.reads[s])
            continue;
          if (i > SKEW_DEPTH && held_taken[read_port(pipe, s)][i - SKEW_DEPTH - 1] + 1 > grant)
            grant = held_taken[read_port(pipe, s)][i - SKEW_DEPTH - 1] + 1;
          producer = command.read_producer[s][i];
          if (producer < 0)
            continue;
          writer = model.get(producer);
          if (writer.pipe == PIPE_LOAD &&
              element_rule(producer, writer.delivered[i], held_shown[read_port(pipe, s)][i]) != 0) begin
            int last;
            last     = (i / 4) * 4 + 3 < writer.count ? (i / 4) * 4 + 3 : writer.count - 1;
            write[s] = writer.delivered[last] + 2;
          end else begin
            write[s]  = writer.delivered[i] + 1;
            bypass[s] = 1;
          end
          if (write[s] > grant)
            grant = write[s];
        end

        for (int s = 0; s < 3; s++) begin
          int port;
          int due;
          if (!command.reads[s])
            continue;
          port = read_port(pipe, s);
          due  = grant + (bypass[s] && write[s] == grant ? GRANT_TO_OPERAND - 1 : GRANT_TO_OPERAND);
          if (i > 0 && held_taken[port][i - 1] + 1 > due)
            due = held_taken[port][i - 1] + 1;
          held_checks++;
          if (held_shown[port][i] < 0 || held_shown[port][i] > due)
            fail($sformatf("R%0d element %0d of command %0d %s: shown in cycle %0d, due by %0d",
                           port, i, id, what, held_shown[port][i], due));
        end
      end
    endfunction

    // In stepping B the bit acts on the releases after the CONTROL write lands
    // and never on an element already granted, so it may change while a
    // follower runs. The testbench cannot tell the core cycle of the write,
    // so elements released between the request and its response are checked
    // for value and order alone, and the others by the setting in force.
    // Stepping C keeps the load's own rule throughout.
    localparam int SWITCH_PAUSE = 16;

    task automatic load_switch(int port, bit groups_first);
      int writer;
      int earlier [2];
      int evidence [2];

      @(core_done);

      wait_quiet();
      csr_write(CSR_CONTROL, groups_first ? 32'h1 | LOAD_GROUPS : 32'h1);
      set_traffic(100, 30, 0, 0);
      writer       = model.next_id();
      group_writer = writer;
      group_reader = writer + 1;
      earlier      = follower_elements;
      evidence     = rule_evidence;
      issue_load(9, ELEMENTS);
      issue_reader(port, 9, ELEMENTS, 30);

      // In stepping C the load stops before each group of four after the
      // first, so that the follower has taken the group before and waits for
      // the first element of the next. Only a waiting follower shows a
      // release by groups, and it then shows the load's rule in every group.
      // The pause is twice the 8 cycles from a group's last load element to
      // its last follower element under groups of four.
      if (RULE_PER_LOAD)
        for (int element = 4; element < ELEMENTS; element += 4)
          pause(PIPE_LOAD, writer, element, SWITCH_PAUSE);
      while (!take_first.exists(writer + 1))
        @(core_done);
      wait_cycles(8);
      csr_write(CSR_CONTROL, groups_first ? 32'h1 : 32'h1 | LOAD_GROUPS);
      wait_cycles(40);
      csr_write(CSR_CONTROL, groups_first ? 32'h1 | LOAD_GROUPS : 32'h1);
      wait_quiet();
      group_reader = -1;
      for (int rule = 0; rule < 2; rule++)
        earlier[rule] = follower_elements[rule] - earlier[rule];
      $display("load chain: R%0d switched %s, %0d elements by groups, %0d by element, %0d either",
               port, groups_first ? "off and on" : "on and off", earlier[1], earlier[0],
               ELEMENTS - earlier[1] - earlier[0]);
      if (RULE_PER_LOAD) begin
        for (int rule = 0; rule < 2; rule++)
          evidence[rule] = rule_evidence[rule] - evidence[rule];
        $display("load chain: R%0d follower of a load %s, %0d elements shown by groups, %0d by element",
                 port, rule_name(groups_first), evidence[1], evidence[0]);
        if (evidence[!groups_first] > 0)
          fail($sformatf("R%0d follower showed a rule other than that of its load", port));
        else if (evidence[groups_first] < ELEMENTS / 4 - 1)
          fail($sformatf("R%0d follower showed the rule of its load at %0d elements, fewer than its %0d paused groups",
                         port, evidence[groups_first], ELEMENTS / 4 - 1));
      end else if (earlier[0] == 0 || earlier[1] == 0)
        fail($sformatf("R%0d follower did not run under both settings of LOAD_GROUPS", port));
    endtask

    // Stepping B: groups of four while LOAD_GROUPS is set, element by element
    // again once it is cleared. ECO A alone has no bit, so only the followers
    // with the bit clear and no switch run there.
    task automatic load_chain_setting();
      int checks;

      @(core_done);

      if (HAS_LOAD_GROUPS) begin
        wait_quiet();
        csr_write(CSR_CONTROL, 32'h1 | LOAD_GROUPS);
        checks = group_checks;
        for (int port = 0; port < READ_PORTS; port++)
          load_follow(20 + port % 8, ELEMENTS, port, ELEMENTS, 100);
        load_follow(8, ELEMENTS, R_MASK, ELEMENTS, 55);
        load_follow(10, 13, R_STORE, 16, 70);
        for (int phase = 0; phase < 3; phase++)
          load_follow_after_end(phase, 0, R_FMA1_C);
        load_follow_after_end(0, 0);
        if (group_checks - checks < 100)
          fail($sformatf("only %0d load followers met the waiting condition with LOAD_GROUPS set",
                         group_checks - checks));
      end

      wait_quiet();
      csr_write(CSR_CONTROL, 32'h1);
      checks = load_checks;
      for (int port = 0; port < READ_PORTS; port += 3)
        load_follow(12 + port, ELEMENTS, port, ELEMENTS, 70);
      load_follow_after_end(1, 0);
      if (load_checks - checks < 40)
        fail($sformatf("only %0d load followers met the waiting condition after LOAD_GROUPS was cleared",
                       load_checks - checks));

      if (HAS_LOAD_GROUPS) begin
        load_switch(R_STORE, 1);
        load_switch(R_FMA0_B, 0);
        load_switch(R_ALU_A, 1);
      end
    endtask

    task automatic test_load_chain();
      int held [6][2];

      @(core_done);

      load_registers(0, 31);
      start_counting();
      load_follow(5, ELEMENTS, R_STORE, ELEMENTS, 100);
      load_follow(6, 6, R_MASK, ELEMENTS, 100);
      load_follow(7, 1, R_STORE, 8, 100);
      load_follow(8, ELEMENTS, R_MASK, ELEMENTS, 55);
      load_follow(10, 13, R_STORE, 16, 70);
      load_follow(11, 30, R_MASK, ELEMENTS, 100);

      // followers with more than one operand
      random_traffic();
      issue_load(12, 13);
      issue_fma(PIPE_FMA0, 12, 9, 0, 3'b011, 14, 1, 16);
      issue_load(15, ELEMENTS);
      issue_alu(15, 12, 2'b11, 16, 1, ELEMENTS);
      issue_load(17, ELEMENTS);
      issue_fma(PIPE_FMA1, 17, 17, 15, 3'b111, 18, 1, ELEMENTS);
      wait_quiet();

      // a follower on every read port
      for (int port = 0; port < READ_PORTS; port++)
        load_follow(20 + port % 8, ELEMENTS, port, ELEMENTS, 100);

      // readers dispatched as the writer after the load ends
      for (int phase = 0; phase < 3; phase++) begin
        load_follow_after_end(phase, 0);
        load_follow_after_end(phase, 0, R_FMA1_C);
      end
      load_follow_after_end(0, 1);

      // followers held by their other operand while the load writes
      held = '{'{0, 1}, '{1, 1}, '{1, 2}, '{2, 2}, '{5, 6}, '{6, 6}};
      foreach (held[k])
        for (int skew = -1; skew <= 1; skew++)
          load_follow_held(held[k][0], held[k][1], skew);
      $display("load chain: %0d elements of held followers checked", held_checks);
      if (held_checks < 150)
        fail($sformatf("only %0d elements of held followers checked", held_checks));

      // With ECO A the cases above run element by element, since LOAD_GROUPS
      // is 0 or absent, and the setting cases follow them.
      if (LOAD_BY_ELEMENT) begin
        load_chain_setting();
        $display("FIGURE load_to_follower_cycles %0d", load_latency_max);
        if (HAS_LOAD_GROUPS)
          $display("FIGURE load_group_to_follower_cycles %0d", group_latency_min);
        $display("load chain: %0d elements checked against the element release", load_checks);
        if (load_checks < 100)
          fail($sformatf("only %0d load followers met the waiting condition element by element", load_checks));
      end else
        $display("FIGURE load_to_follower_cycles %0d", group_latency_min);

      // ECO A alone never releases by groups
      if (HAS_LOAD_GROUPS || !LOAD_BY_ELEMENT) begin
        $display("load chain: %0d elements checked against the group release", group_checks);
        if (group_checks < 100)
          fail($sformatf("only %0d load followers met the waiting condition", group_checks));
      end
      finish_counters();
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // Load follower behind an older writer
    // -------------------------------------------------------------------------

    // An ALU command follows a load of v3 on operand a and reads v1 on
    // operand b, while an older FMA0 write of v3 holds back its results. Its
    // group must request no bank until the FMA0 write has passed element 0.
    // A store of v17 needs bank 1 for element 0, which the stalled operand b
    // asks for in every cycle, so a group that requests without proceeding
    // wins that bank as the older command and starves the store.
    localparam int HOLD_RESULTS = 140;

    task automatic test_load_behind_fma();
      int start;
      int first;
      int store;
      int offsets [4];
      int span;
      int bound;

      @(core_done);

      load_registers(0, 31);
      csr_write(CSR_CONTROL, 32'h1);
      wait_quiet();
      set_traffic(100, 100, 0, 0);

      // FMA0, LOAD, ALU and STORE accepted in cycles 0, 4, 5 and 7
      start   = cycle + 16;
      first   = model.next_id();
      store   = first + 3;
      offsets = '{0, 4, 5, 7};
      hold_until[W_FMA0] = start + HOLD_RESULTS;
      issue(PIPE_FMA0, 7, 0, 0, 3'b001, 3, 1, 4, start + offsets[0]);
      issue(PIPE_LOAD, 0, 0, 0, 3'b000, 3, 1, 4, start + offsets[1]);
      issue(PIPE_ALU, 3, 1, 0, 3'b011, 0, 0, 4, start + offsets[2]);
      issue(PIPE_STORE, 17, 0, 0, 3'b001, 0, 0, ELEMENTS, start + offsets[3]);
      wait_quiet();

      foreach (offsets[k])
        if (model.get(first + k).accept_cycle != start + offsets[k])
          fail($sformatf("command %0d accepted in cycle %0d, planned %0d", first + k,
                         model.get(first + k).accept_cycle - start, offsets[k]));
      if (!write_first.exists(first) || write_first[first] != start + HOLD_RESULTS)
        fail($sformatf("FMA0 results of command %0d not held until cycle %0d", first, HOLD_RESULTS));

      // The store waits at most SLOT_WAIT_LIMIT cycles counted by the slot
      // test and one more where its rotation meets the fixed write slot of
      // the held FMA0 context. It then shows element 0 after the pipeline's
      // COMMAND_TO_OPERAND and one element a cycle after that.
      span  = take_last[store] - model.get(store).accept_cycle;
      bound = COMMAND_TO_OPERAND + SLOT_WAIT_LIMIT + 1 + ELEMENTS - 1;
      $display("load behind FMA0: store took its last element %0d cycles after acceptance, bound %0d",
               span, bound);
      if (span > bound)
        fail($sformatf("store of v17 behind a held load follower took its last element %0d cycles after acceptance, bound %0d",
                       span, bound));
    endtask

    // -------------------------------------------------------------------------
    // MASK stream behind a chained reader
    // -------------------------------------------------------------------------

    // A masked FMA0 command writes v10, a reader follows it on operand a and
    // reads v5 on operand b, and the MASK command reads v21. Element 0 of v5
    // and of v21 lie in bank 5. The reader must request no bank while the
    // FMA0 write has no data, because as the older command it would take
    // bank 5 from the MASK stream in every cycle and the FMA0 pipe would
    // never get its mask.
    localparam int MASKED_COUNT = 4;

    // Kept below STALL_LIMIT, so that the case reports a hang before the
    // watchdog ends the run.
    localparam int HANG_CYCLES = 1000;

    // The reader is accepted in cycle 1 and dispatched within a rotation of
    // 16 cycles. The MASK command is dispatched at most SLOT_WAIT_LIMIT + 2
    // cycles later, because the slot test does not count the cycle in which
    // its rotation meets the fixed write slot of the FMA0 context, and the
    // dispatch comes in the cycle after the last counted one. Its last
    // element comes COMMAND_TO_OPERAND - 1 + MASKED_COUNT - 1 cycles after
    // the dispatch, and the FMA0 latency, the write to the chained reader and
    // the reader's latency follow. Eight cycles are allowed for bank
    // conflicts.
    function int mask_behind_bound(int reader_pipe);
      return 1 + 16 + SLOT_WAIT_LIMIT + 2 + COMMAND_TO_OPERAND - 1 + MASKED_COUNT - 1 +
             LATENCY_FMA + WRITE_TO_READER + pipe_latency(reader_pipe) + 8;
    endfunction

    task automatic mask_behind_reader(int reader_pipe);
      string name;
      string outcome;
      int    start;
      int    first;
      int    offsets [3];
      int    bound;
      int    span;
      bit    ended;

      @(core_done);

      wait_quiet();
      set_traffic(100, 100, 0, 0);
      name = reader_pipe == PIPE_ALU ? "ALU" : "FMA1";

      // FMA0, reader and MASK accepted in cycles 0, 1 and 5
      masked_fma0 = 1;
      start       = cycle + 16;
      first       = model.next_id();
      offsets     = '{0, 1, 5};
      issue(PIPE_FMA0, 7, 8, 9, 3'b111, 10, 1, MASKED_COUNT, start + offsets[0]);
      issue(reader_pipe, 10, 5, 0, 3'b011, 12, 1, MASKED_COUNT, start + offsets[1]);
      issue(PIPE_MASK, 21, 0, 0, 3'b001, 0, 0, MASKED_COUNT, start + offsets[2]);
      wait_issued();
      foreach (offsets[k])
        if (model.get(first + k).accept_cycle != start + offsets[k])
          fail($sformatf("command %0d accepted in cycle %0d, planned %0d", first + k,
                         model.get(first + k).accept_cycle - start, offsets[k]));

      // end of all three commands, or a hang
      bound = mask_behind_bound(reader_pipe);
      ended = 0;
      while (!ended && cycle - start < HANG_CYCLES) begin
        @(core_done);
        ended = 1;
        for (int id = first; id < first + 3; id++)
          if (model.get(id).complete_cycle < 0)
            ended = 0;
      end
      span = cycle - start;
      if (ended) begin
        span = 0;
        for (int id = first; id < first + 3; id++)
          if (model.get(id).complete_cycle - start > span)
            span = model.get(id).complete_cycle - start;
      end
      outcome = ended ? "all three commands ended" : "commands still running";
      $display("mask behind %s: %s %0d cycles after the FMA0 command was accepted, bound %0d",
               name, outcome, span, bound);
      if (!ended)
        fail($sformatf("mask behind %s: FMA0, %s and MASK commands not ended %0d cycles after the first was accepted, bound %0d",
                       name, name, span, bound));
      else if (span > bound)
        fail($sformatf("mask behind %s: FMA0, %s and MASK commands ended %0d cycles after the first was accepted, bound %0d",
                       name, name, span, bound));

      // A hung lane is cleared by a core reset, so that the next part still
      // runs. The registers being written are then undefined in the model.
      if (!ended)
        core_reset_pulse(4);
      masked_fma0 = 0;
      wait_quiet();
      check_registers(10, 12);
    endtask

    task automatic test_mask_behind_reader();
      @(core_done);
      load_registers(0, 31);
      mask_behind_reader(PIPE_ALU);
      mask_behind_reader(PIPE_FMA1);
    endtask

    // -------------------------------------------------------------------------
    // Older FMA0 group against a younger stream
    // -------------------------------------------------------------------------

    // An FMA0 command reads v2 on operand a, and a younger stream of v7 is
    // accepted YOUNGER_OFFSET cycles later, which puts it one slot behind. A
    // group that stops taking is granted on its credits for SKEW_DEPTH + 1 -
    // GRANT_TO_OPERAND more cycles, so a pause of that length stalls the FMA0
    // group for one cycle and moves it into the younger slot. Both then ask
    // for one bank, and the older FMA0 group must win it. The round is run
    // against a store and against an ALU read group, because the age unit
    // keeps a separate order bit for each pair of groups.
    localparam int OLDER_PAUSE    = SKEW_DEPTH + 1 - GRANT_TO_OPERAND;
    localparam int YOUNGER_OFFSET = 6;

    task automatic older_fma0_against(int younger_pipe);
      string       name;
      int          start;
      int          first;
      int          younger;
      int          offsets [2];
      int          fma0_span;
      int          younger_span;
      logic [31:0] stalls;

      @(core_done);

      start_counting();
      set_traffic(100, 100, 0, 0);
      name = younger_pipe == PIPE_ALU ? "ALU" : "store";

      // FMA0 and the younger command accepted in cycles 0 and 6
      start   = cycle + 16;
      first   = model.next_id();
      younger = first + 1;
      offsets = '{0, YOUNGER_OFFSET};
      issue(PIPE_FMA0, 2, 0, 0, 3'b001, 0, 0, ELEMENTS, start + offsets[0]);
      issue(younger_pipe, 7, 0, 0, 3'b001, 0, 0, ELEMENTS, start + offsets[1]);
      pause(PIPE_FMA0, first, 16, OLDER_PAUSE);
      wait_quiet();
      csr_read(CSR_CONFLICT_STALLS, stalls);

      foreach (offsets[k])
        if (model.get(first + k).accept_cycle != start + offsets[k])
          fail($sformatf("older FMA0 against %s: command %0d accepted in cycle %0d, planned %0d",
                         name, first + k, model.get(first + k).accept_cycle - start, offsets[k]));

      // The one conflict stall must be the younger stream's, in which case it
      // takes one cycle more than its elements and FMA0 loses only its pause.
      fma0_span    = take_last[first] - take_first[first] + 1;
      younger_span = take_last[younger] - take_first[younger] + 1;
      $display("older FMA0 against %s: FMA0 took 64 elements in %0d cycles, %s in %0d, conflict stalls %0d",
               name, fma0_span, name, younger_span, stalls);
      if (fma0_span != ELEMENTS + OLDER_PAUSE)
        fail($sformatf("older FMA0 group against %s took 64 elements in %0d cycles, expected %0d",
                       name, fma0_span, ELEMENTS + OLDER_PAUSE));
      if (younger_span != ELEMENTS + 1)
        fail($sformatf("younger %s took 64 elements in %0d cycles, expected %0d with one stall",
                       name, younger_span, ELEMENTS + 1));
      if (stalls != 1)
        fail($sformatf("older FMA0 against %s: %0d conflict stalls counted for one shared bank, expected 1",
                       name, stalls));
    endtask

    task automatic test_older_fma0();
      @(core_done);
      load_registers(2, 2);
      load_registers(7, 7);
      older_fma0_against(PIPE_STORE);
      older_fma0_against(PIPE_ALU);
    endtask

    // -------------------------------------------------------------------------
    // Core reset in mid-traffic
    // -------------------------------------------------------------------------

    task automatic core_reset_in_traffic(int delay, int hold);
      logic [31:0] values [5];
      int          id;
      int          live_cycle;
      int          checks;

      @(core_done);

      // stepping B runs the traffic with groups of four, which the reset clears
      if (HAS_LOAD_GROUPS)
        csr_write(CSR_CONTROL, 32'h1 | LOAD_GROUPS);
      random_traffic();
      for (int n = 0; n < 40; n++)
        issue_random();
      wait_cycles(delay);
      if (model.incomplete() == 0)
        fail("core reset test found no traffic in flight");
      core_reset_pulse(hold);

      // access in the first cycle after the release
      id = model.next_id();
      set_traffic(100, 100, 0, 0);
      issue_load(0, ELEMENTS);
      wait_cycles(3);
      if (model.next_id() <= id || model.get(id).accept_cycle != core_release_cycle ||
          model.get(id).delivered[0] != core_release_cycle)
        fail("command or load element not accepted in the first cycle after core reset");

      // counters and control register read zero
      read_registers(values);
      if (values[CSR_CONTROL] !== '0 || values[CSR_BANK_ACCESSES] !== '0 ||
          values[CSR_CONFLICT_STALLS] !== '0 || values[CSR_CHAIN_STALLS] !== '0)
        fail("control register or counters not cleared by core reset");

      // a follower released element by element, with LOAD_GROUPS back at 0
      if (LOAD_BY_ELEMENT) begin
        checks = load_checks;
        load_follow(5, ELEMENTS, R_STORE, ELEMENTS, 100);
        if (load_checks == checks)
          fail("no load follower released element by element after core reset");
      end

      // registers that no unfinished command wrote keep their contents
      check_registers(0, 31);
      load_registers(0, 31);
    endtask

    task automatic test_reset_core();
      @(core_done);
      load_registers(0, 31);
      start_counting();
      core_reset_in_traffic(300, 4);
      start_counting();
      core_reset_in_traffic(77, 1);
      start_counting();
      core_reset_in_traffic(520, 12);

      // the lane works after the resets
      random_traffic();
      for (int n = 0; n < 30; n++)
        issue_random();
      wait_quiet();
      check_registers(0, 31);
      if (first_cycle_checks < 4)
        fail("first cycle after core reset not checked");
    endtask

    // -------------------------------------------------------------------------
    // Ring reset in mid-traffic
    // -------------------------------------------------------------------------

    task automatic test_reset_ring();
      int          tag;
      ring_result_t result;
      ring_request_t foreign;
      logic [31:0] value;

      @(core_done);

      load_registers(0, 31);
      start_counting();
      ring_traffic = 50;

      // requests in flight, and a passing packet in the first cycle after
      random_traffic();
      for (int n = 0; n < 40; n++)
        issue_random();
      wait_cycles(200);
      void'(ring_send(0, CSR_BANK_ACCESSES, 0));
      void'(ring_send(1, CSR_CHAIN_STALLS, 32'h0000_0000));
      wait_cycles(30);
      ring_reset_pulse(2, 2.7);
      foreign            = '{default: 0};
      foreign.foreign    = 1;
      foreign.addr       = 8'h33;
      foreign.data       = 32'hc0de_0001;
      foreign.not_before = ring_cycle + 2;
      ring_tx.push_front(foreign);
      repeat (4) @(ring_done);
      wait_issued();

      // an idle node, and a request in the first cycle after
      random_traffic();
      for (int n = 0; n < 40; n++)
        issue_random();
      wait_cycles(100);
      while (ring_tx.size() > 0 || ring_holding)
        @(ring_done);
      repeat (8) @(ring_done);
      ring_reset_pulse(3, 6.6);
      tag = ring_send(0, CSR_CONTROL, 0, 2);
      ring_wait(tag, result);
      if (result.lost || result.error || result.data !== 32'h1 || result.taken_cycle != ring_release_cycle + 1)
        fail("ring request in the first cycle after ring reset not taken and answered with CONTROL");
      wait_issued();
      wait_quiet();
      finish_counters();
      check_registers(0, 31);
      ring_traffic = 0;
    endtask

    // -------------------------------------------------------------------------
    // Resets at each phase of the ring crossing
    // -------------------------------------------------------------------------

    task automatic test_crossing();
      ring_result_t result;
      logic [31:0]  values [5];
      logic [31:0]  value;
      int           tag;
      int           responses;
      int           errors;
      int           lost;

      @(core_done);

      // core reset from the capture of the request to its end
      responses = 0;
      errors    = 0;
      for (int k = 0; k < 26; k++) begin
        value = 32'h5a00_0000 + k + 1;
        wait_quiet();
        csr_write(CSR_CONFLICT_STALLS, value);
        if (k % 2 == 0)
          tag = ring_send(0, CSR_CONFLICT_STALLS, 0);
        else
          tag = ring_send(1, CSR_CHAIN_STALLS, value);
        while (!ring_results[tag].taken)
          @(ring_done);
        repeat (2 * k) @(posedge vif.core_clk);
        core_reset_pulse(k % 3 == 2 ? 20 : 3);
        ring_wait(tag, result);
        if (result.lost)
          fail("ring request lost in a core reset");
        responses++;
        errors += result.error;
        read_registers(values);
      end
      $display("crossing: core reset, %0d responses, %0d with error", responses, errors);
      if (errors == 0 || errors == responses)
        fail("core reset sweep did not reach both outcomes");

      // ring reset from the capture of the request to its end
      responses = 0;
      lost      = 0;
      for (int k = 0; k < 21; k++) begin
        value = 32'h00a0_0001 + 2 * k;
        wait_quiet();
        csr_write(CSR_CONTROL, 0);
        csr_write(CSR_CHAIN_STALLS, 32'h7700_0000 + k);
        csr_write(CSR_BANK_ACCESSES, 32'h6600_0000 + k);
        if (k % 3 == 2)
          tag = ring_send(0, CSR_BANK_ACCESSES, 0);
        else
          tag = ring_send(1, CSR_CHAIN_STALLS, value);
        while (!ring_results[tag].taken)
          @(ring_done);
        repeat (k / 3) @(ring_done);
        ring_reset_pulse(2, 0.7 + 2.9 * (k % 3));
        ring_wait(tag, result);
        responses += !result.lost;
        lost      += result.lost;
        repeat (6) @(ring_done);
        read_registers(values);
      end
      $display("crossing: ring reset, %0d responses, %0d lost", responses, lost);
      if (lost == 0 || responses == 0)
        fail("ring reset sweep did not reach both outcomes");
    endtask

    // -------------------------------------------------------------------------
    // Ring registers
    // -------------------------------------------------------------------------

    task automatic test_ring();
      logic [31:0]  values [5];
      logic [31:0]  value;
      ring_result_t result;
      int           first;
      int           tags [2];
      logic [7:0]   unmapped [5];

      @(core_done);

      // reset values and the register map
      unmapped = '{8'h05, 8'h06, 8'h10, 8'h80, 8'hff};
      read_registers(values);
      if (values[CSR_CONTROL] !== '0 || values[CSR_STATUS] !== STATUS_IDLE || values[CSR_BANK_ACCESSES] !== '0 ||
          values[CSR_CONFLICT_STALLS] !== '0 || values[CSR_CHAIN_STALLS] !== '0)
        fail("register reset values");
      // CONTROL bit 1 is LOAD_GROUPS in stepping B and reads 0 without ECO B
      csr_write(CSR_CONTROL, 32'hffff_fffe);
      csr_read(CSR_CONTROL, value);
      if (value !== (HAS_LOAD_GROUPS ? LOAD_GROUPS : 32'h0))
        fail($sformatf("CONTROL reads %h after a write of fffffffe", value));
      csr_write(CSR_CONTROL, 32'hffff_ffff);
      csr_read(CSR_CONTROL, value);
      if (value !== (HAS_LOAD_GROUPS ? 32'h1 | LOAD_GROUPS : 32'h1))
        fail($sformatf("CONTROL reads %h after a write of ffffffff", value));
      csr_write(CSR_CONTROL, 32'h0);
      csr_write(CSR_BANK_ACCESSES, 32'hdead_beef);
      csr_write(CSR_CONFLICT_STALLS, 32'h1234_5678);
      csr_write(CSR_CHAIN_STALLS, 32'h8000_0001);
      csr_write(CSR_STATUS, 32'hffff_ffff);
      read_registers(values);

      // unmapped addresses
      foreach (unmapped[i]) begin
        csr_read(unmapped[i], value);
        ring_wait(ring_send(1, unmapped[i], 32'hffff_ffff), result);
      end
      read_registers(values);

      // a request while the node holds one passes by and is sent again
      ring_insist = 1;
      tags[0]     = ring_send(0, CSR_CHAIN_STALLS, 0);
      tags[1]     = ring_send(0, CSR_CONFLICT_STALLS, 0);
      ring_wait(tags[0], result);
      ring_wait(tags[1], result);
      ring_insist = 0;
      if (ring_bounces == 0)
        fail("no request passed by a busy node");

      // A CONTROL write and a counter read in consecutive ring cycles. The
      // node holds the write, so the read leaves unchanged one ring cycle
      // after it arrived, and it is answered when it is sent again.
      csr_write(CSR_CONFLICT_STALLS, 32'h0000_0abc);
      wait_quiet();
      wait_ring();
      ring_insist = 1;
      tags[0]     = ring_send(1, CSR_CONTROL, 32'h1);
      tags[1]     = ring_send(0, CSR_CONFLICT_STALLS, 0);
      ring_wait(tags[0], result);
      if (result.error || result.taken_cycle != result.first_sent + 1 || result.passes != 0)
        fail($sformatf("CONTROL write sent in ring cycle %0d taken in %0d after %0d passes, error %0d",
                       result.first_sent, result.taken_cycle, result.passes, result.error));
      ring_wait(tags[1], result);
      ring_insist = 0;
      $display("ring: second request sent in ring cycle %0d after the first in %0d, passed in %0d, sent %0d times, taken in %0d",
               result.first_sent, ring_results[tags[0]].first_sent, result.first_passed, result.sends, result.taken_cycle);
      if (result.first_sent != ring_results[tags[0]].first_sent + 1)
        fail("the two requests were not sent in consecutive ring cycles");
      if (result.passes == 0 || result.first_passed != result.first_sent + 1)
        fail("the second request did not leave unchanged one ring cycle after it arrived");
      if (result.error || result.data !== 32'h0000_0abc)
        fail($sformatf("counter read behind the CONTROL write answered %h, error %0d", result.data, result.error));
      csr_read(CSR_CONTROL, value);
      if (value !== 32'h1)
        fail($sformatf("CONTROL reads %h after the write that held the node", value));
      csr_write(CSR_CONTROL, 32'h0);

      // responses wait for a free slot on a busy ring
      ring_traffic = 92;
      for (int n = 0; n < 6; n++)
        csr_read(8'(n % 5), value);
      ring_traffic = 25;

      // error responses while the core is in reset, forwarding continues
      if (HAS_LOAD_GROUPS)
        csr_write(CSR_CONTROL, LOAD_GROUPS);
      fork
        core_reset_pulse(260);
        begin
          #(60.0);
          ring_wait(ring_send(0, CSR_CONTROL, 0), result);
          if (!result.error)
            fail("no error response while the core is in reset");
          ring_wait(ring_send(1, CSR_BANK_ACCESSES, 32'h1), result);
          if (!result.error)
            fail("no error response to a write while the core is in reset");
        end
      join
      read_registers(values);
      if (HAS_LOAD_GROUPS) begin
        ring_wait(ring_send(0, CSR_CONTROL, 0), result);
        if (result.error || result.data !== '0)
          fail($sformatf("CONTROL reads %h, error %0d, after core reset", result.data, result.error));
      end
      load_registers(0, 31);

      // counters: exact counts, wrap and a write that wins over events
      start_counting();
      set_traffic(100, 100, 0, 0);
      issue_load(1, ELEMENTS);
      wait_quiet();
      issue_load(2, 8);
      wait_quiet();
      issue_store(1, ELEMENTS);
      wait_quiet();
      issue_mask(2, 1);
      finish_counters(1, 1);

      // a stall of each kind that must be counted
      start_counting();
      first = model.next_id();
      issue_mask(0, ELEMENTS);
      issue_store(0, ELEMENTS);
      pause(PIPE_MASK, first, 10, 2);
      pause(PIPE_MASK, first, 30, 2);
      wait_quiet();
      first = model.next_id();
      issue_load(5, ELEMENTS);
      issue_store(5, ELEMENTS);
      // element by element, a store one element behind the load never waits
      if (LOAD_BY_ELEMENT)
        pause(PIPE_LOAD, first, 3, 10);
      wait_quiet();
      read_registers(values);
      if (values[CSR_CONFLICT_STALLS] == 0)
        fail("no conflict stall counted for two streams sharing a slot");
      if (values[CSR_CHAIN_STALLS] == 0)
        fail("no chain stall counted for a follower of a load");

      csr_write(CSR_BANK_ACCESSES, 32'hffff_fff0);
      issue_load(3, ELEMENTS);
      wait_quiet();
      csr_read(CSR_BANK_ACCESSES, value);
      if (value !== 32'h0000_0030)
        fail($sformatf("BANK_ACCESSES reads %h after wrapping, expected 00000030", value));
      random_traffic();
      for (int n = 0; n < 30; n++)
        issue_random();
      wait_cycles(150);
      csr_write(CSR_BANK_ACCESSES, 32'h0000_0100);
      csr_write(CSR_CHAIN_STALLS, 32'h0000_0200);
      wait_quiet();
      read_registers(values);
      csr_write(CSR_CONTROL, 32'h0);
      issue_load(4, ELEMENTS);
      finish_counters();

      // STATUS shows a waiting command
      set_traffic(100, 100, 0, 0);
      first = model.next_id();
      issue_store(1, ELEMENTS);
      issue_store(2, 8);
      pause(PIPE_STORE, first, 2, 500);
      while (!take_first.exists(first))
        @(core_done);
      wait_cycles(10);
      csr_read(CSR_STATUS, value);
      if (value[PIPE_STORE] !== 1'b1 || value[6] !== 1'b0)
        fail($sformatf("STATUS reads %h while a store command waits", value));
      wait_quiet();
      ring_traffic = 0;
      check_registers(0, 31);
    endtask

    // -------------------------------------------------------------------------
    // One rule for each load
    // -------------------------------------------------------------------------

    task automatic set_groups(bit groups);
      csr_write(CSR_CONTROL, groups ? 32'h1 | LOAD_GROUPS : 32'h1);
    endtask

    // A load and a follower on the given port whose rule is judged
    function int rule_load(int dst, int count, int port, int follower_count, int not_before = 0);
      int load;
      load = model.next_id();
      issue(PIPE_LOAD, random_range(0, 31), random_range(0, 31), random_range(0, 31),
            3'(random32()), dst, 1, count, not_before);
      issue_reader(port, dst, follower_count, 30);
      rule_readers[load + 1] = load;
      return load;
    endfunction

    // The rule that a load's followers showed, against the one expected
    // (-1 where either is allowed)
    function void expect_rule(int load, int rule, string what);
      int shown;
      shown = model.get(load).rule_shown;
      if (shown < 0)
        fail($sformatf("rule: no follower of load command %0d (%s) showed its rule", load, what));
      else if (rule >= 0 && shown != rule)
        fail($sformatf("rule: load command %0d (%s) released %s, expected %s",
                       load, what, rule_name(shown), rule_name(rule)));
    endfunction

    // A CONTROL write while a load runs changes neither its rule nor the
    // rule of a load dispatched before it, and sets the rule of the next.
    task automatic test_load_rule();
      int ports [5];
      int checks;

      @(core_done);

      load_registers(0, 31);
      start_counting();
      ports  = '{R_STORE, R_MASK, R_FMA0_B, R_ALU_A, R_FMA1_C};
      checks = load_checks;
      foreach (ports[k])
        for (int groups = 0; groups < 2; groups++) begin
          int first;
          int second;

          wait_quiet();
          set_groups(groups);
          set_traffic(100, 40, 0, 0);
          first = rule_load(9, ELEMENTS, ports[k], ELEMENTS);
          pause(PIPE_LOAD, first, 0, 30);
          while (!take_first.exists(first + 1))
            @(core_done);
          wait_cycles(6);

          set_groups(!groups);
          second = rule_load(10, ELEMENTS, ports[(k + 1) % 5], ELEMENTS);
          wait_issued();
          while (model.get(second).delivered[2] < 0)
            @(core_done);
          set_groups(groups);
          wait_quiet();

          expect_rule(first, groups, "written during its data");
          expect_rule(second, !groups, "dispatched while the first ran");
          $display("load rule: R%0d and R%0d, first load %s, second %s, %0d shown by groups, %0d by element",
                   ports[k], ports[(k + 1) % 5], rule_name(model.get(first).rule_shown),
                   rule_name(model.get(second).rule_shown), rule_evidence[1], rule_evidence[0]);
        end
      rule_readers.delete();
      $display("FIGURE load_rule_to_follower_cycles %0d", load_latency_max);
      if (load_checks - checks < 100)
        fail($sformatf("only %0d load followers checked against the element release", load_checks - checks));
      finish_counters();
      check_registers(0, 31);
    endtask

    // Two loads with opposite rules, the second dispatched into the pending
    // context while the first waits for its data. The data then come at full
    // rate, so the second load's element 0 is written in the handover cycle.
    task automatic handover(bit groups, int first_count, int second_count);
      int first;
      int second;
      int checks;

      @(core_done);

      wait_quiet();
      set_groups(groups);
      set_traffic(100, 100, 0, 0);
      checks = load_checks;
      first  = rule_load(9, first_count, R_STORE, first_count);
      pause(PIPE_LOAD, first, 0, 100000);
      set_groups(!groups);
      second = rule_load(10, second_count, R_MASK, second_count);
      wait_issued();
      wait_cycles(25);
      pause_until[PIPE_LOAD] = cycle + 1;
      wait_quiet();

      if (model.get(second).delivered[0] != model.get(first).delivered[first_count - 1] + 1)
        fail($sformatf("load commands %0d and %0d did not hand over in consecutive cycles", first, second));
      expect_rule(first, groups, "active");
      expect_rule(second, !groups, "pending");
      if (load_checks == checks)
        fail($sformatf("no follower of load commands %0d and %0d checked against the element release",
                       first, second));
      $display("load handover: counts %0d and %0d, %s then %s", first_count, second_count,
               rule_name(model.get(first).rule_shown), rule_name(model.get(second).rule_shown));
    endtask

    // The second load is accepted in the cycles around the end of the first,
    // with its follower right behind it, so that the follower is dispatched
    // near the handover, and its data come 0 to 2 cycles after the first
    // load's. Element 0 of the second load must follow its own rule there.
    task automatic late_handover(bit groups, int offset, int delay);
      localparam int COUNT = 16;
      int first;
      int second;
      int resume;
      int shown;
      int due;

      @(core_done);

      wait_quiet();
      set_groups(groups);
      set_traffic(100, 100, 0, 0);
      first = rule_load(9, COUNT, R_STORE, COUNT);
      pause(PIPE_LOAD, first, 0, 100000);
      set_groups(!groups);
      wait_issued();
      wait_cycles(25);
      resume                 = cycle + 2;
      pause_until[PIPE_LOAD] = resume;
      second                 = rule_load(10, COUNT, R_MASK, COUNT, resume + COUNT - 2 + offset);
      handover_reader        = second + 1;
      pause(PIPE_LOAD, second, 0, delay);
      wait_quiet();
      handover_reader = -1;

      shown = port_first[(second + 1) * READ_PORTS + R_MASK];
      due   = first_due(second + 1, model.get(second).delivered[0]);
      if (groups && shown > due)
        fail($sformatf("rule: R%0d element 0 of load command %0d presented in cycle %0d, due by %0d element by element",
                       R_MASK, second, shown, due));
      expect_rule(first, groups, "active");
      expect_rule(second, !groups, "pending near the handover");
      $display("load handover: second load accepted %0d cycles from the first's last element, data %0d later, follower element 0 shown %0d cycles after its element and %0d after its command",
               model.get(second).accept_cycle - model.get(first).delivered[COUNT - 1],
               model.get(second).delivered[0] - model.get(first).delivered[COUNT - 1], shown - model.get(second).delivered[0],
               shown - model.get(second + 1).accept_cycle);
    endtask

    task automatic test_load_handover();
      int counts [2];

      @(core_done);

      load_registers(0, 31);
      counts = '{1, ELEMENTS};
      for (int groups = 0; groups < 2; groups++)
        foreach (counts[i])
          foreach (counts[j])
            handover(groups, counts[i], counts[j]);
      for (int groups = 0; groups < 2; groups++)
        for (int offset = -3; offset <= 1; offset++)
          for (int delay = 0; delay <= 2; delay++)
            late_handover(groups, offset, delay);
      rule_readers.delete();
      $display("FIGURE handover_to_follower_cycles %0d", load_latency_max);
      check_registers(0, 31);
    endtask

    // Core rising edge, counted from edge 1, that ends the dispatch cycle of
    // a load accepted in the given cycle on a quiet lane. Edge 1 is the first
    // core rising edge after the ring edge at which the node raises its
    // request, one ring cycle after the edge that takes the write.
    function int dispatch_edge(realtime sent, int accept);
      longint period_ps;
      longint raise_ps;
      longint first_edge;
      period_ps  = longint'(period_ns * 1000.0);
      raise_ps   = longint'((sent + 1.5 * RING_PERIOD_NS) * 1000.0);
      first_edge = (raise_ps - period_ps / 2) / period_ps + 1;
      return int'(longint'(accept) + 2 - first_edge);
    endfunction

    // A ring edge that meets a core edge leaves edge 1 undefined.
    function bit edges_meet(realtime sent);
      longint period_ps;
      longint raise_ps;
      period_ps = longint'(period_ns * 1000.0);
      raise_ps  = longint'((sent + 1.5 * RING_PERIOD_NS) * 1000.0);
      return (raise_ps - period_ps / 2) % period_ps == 0;
    endfunction

    // First cycle from the given one whose load dispatch ends at the target
    // edge or later
    function int first_accept(realtime sent, int from, int target);
      int accept;
      accept = from;
      while (dispatch_edge(sent, accept) < target)
        accept++;
      return accept;
    endfunction

    // A load is accepted on a quiet lane a chosen number of core cycles after
    // a CONTROL write leaves the testbench, so it is dispatched in the next
    // cycle. Its dispatch cycle is placed on every core edge from before the
    // crossing to after it, at each ring phase that the sweep meets.
    task automatic test_load_sweep();
      localparam int SWEEP_EDGES = 9;
      localparam int SWEEP_ROUNDS = 4;
      int outcome [SWEEP_EDGES + 1][2];
      int placed;
      bit groups;

      @(core_done);

      load_registers(0, 31);
      set_groups(0);
      groups = 0;
      placed = 0;
      for (int step = 0; step <= SWEEP_EDGES; step++)
        outcome[step] = '{0, 0};
      for (int round = 0; round < SWEEP_ROUNDS; round++)
        for (int target = 1; target <= SWEEP_EDGES; target++) begin
          int      load;
          int      tag;
          int      accept;
          int      step;
          int      shown;
          realtime sent;
          ring_result_t result;

          wait_quiet();
          wait_ring();
          wait_cycles(round * 3 + target % 3);
          set_traffic(100, 100, 0, 0);
          tag = ring_send(1, CSR_CONTROL, groups ? 32'h1 : 32'h1 | LOAD_GROUPS);
          while (ring_results[tag].sends == 0)
            @(core_done);
          sent   = ring_results[tag].sent_time;
          accept = first_accept(sent, cycle + 1, target);
          load = rule_load(9 + target % 4, 8, target % 2 == 0 ? R_MASK : R_STORE, 8, accept);
          pause(PIPE_LOAD, load, 0, 30);
          ring_wait(tag, result);
          wait_quiet();

          step  = dispatch_edge(sent, model.get(load).accept_cycle);
          shown = model.get(load).rule_shown;
          if (model.get(load).accept_cycle != accept || ring_results[tag].taken_cycle != ring_results[tag].first_sent + 1 ||
              edges_meet(sent)) begin
            groups = !groups;
            continue;
          end
          placed++;
          if (shown < 0)
            fail($sformatf("rule: no follower of load command %0d showed its rule", load));
          else begin
            outcome[step > SWEEP_EDGES ? SWEEP_EDGES : step][shown != groups]++;
            if (step <= SWEEP_OLD_EDGE && shown != groups)
              fail($sformatf("rule: load command %0d dispatched in the cycle ending at edge %0d took the new rule",
                             load, step));
            if (step > SWEEP_OLD_EDGE + 1 && shown == groups)
              fail($sformatf("rule: load command %0d dispatched in the cycle ending at edge %0d kept the old rule",
                             load, step));
          end
          groups = !groups;
        end
      rule_readers.delete();
      for (int step = 1; step <= SWEEP_EDGES; step++)
        $display("load sweep: dispatch ending at edge %0d, %0d old rule, %0d new rule",
                 step, outcome[step][0], outcome[step][1]);
      if (placed < SWEEP_EDGES * SWEEP_ROUNDS * 3 / 4)
        fail($sformatf("only %0d of %0d sweep loads were placed on their step", placed, SWEEP_EDGES * SWEEP_ROUNDS));
      for (int step = SWEEP_OLD_EDGE - 1; step <= SWEEP_OLD_EDGE + 2; step++)
        if (outcome[step][0] + outcome[step][1] == 0)
          fail($sformatf("no sweep load dispatched in the cycle ending at edge %0d", step));
      check_registers(0, 31);
    endtask

    // Both load contexts hold loads with groups of four when the core reset
    // comes. The reset clears LOAD_GROUPS, so a load accepted in the first
    // cycle after it runs element by element, element 0 included.
    task automatic load_reset_core(int stage, int hold);
      int first;
      int after;
      int checks;

      @(core_done);

      wait_quiet();
      set_groups(1);
      set_traffic(100, 50, 0, 0);
      first = rule_load(9, ELEMENTS, R_STORE, ELEMENTS);
      void'(rule_load(10, stage == 2 ? 1 : ELEMENTS, R_MASK, stage == 2 ? 1 : ELEMENTS));
      if (stage == 1)
        pause(PIPE_LOAD, first, 0, 100000);
      wait_issued();
      case (stage)
        0: begin
          while (model.get(first).delivered[20] < 0)
            @(core_done);
        end
        1: wait_cycles(20);
        default: begin
          load_percent = 100;
          while (model.get(first).delivered[ELEMENTS - 2] < 0)
            @(core_done);
        end
      endcase
      if (model.incomplete() == 0)
        fail("core reset test found no load in flight");
      core_reset_pulse(hold);

      // access in the first cycle after the release
      set_traffic(100, 100, 0, 0);
      pause_until[PIPE_LOAD] = 0;
      checks = load_checks;
      after  = rule_load(11, ELEMENTS, R_STORE, ELEMENTS);
      pause(PIPE_LOAD, after, 1, 30);
      wait_cycles(3);
      if (model.next_id() <= after || model.get(after).accept_cycle != core_release_cycle ||
          model.get(after).delivered[0] != core_release_cycle)
        fail("load or its element 0 not accepted in the first cycle after core reset");
      wait_quiet();
      expect_rule(after, 0, "after core reset");
      if (load_checks == checks)
        fail("no follower of the load after core reset checked against the element release");
      rule_readers.delete();
    endtask

    task automatic test_load_reset_core();
      @(core_done);
      load_registers(0, 31);
      load_reset_core(0, 4);
      load_reset_core(1, 1);
      load_reset_core(2, 12);
      check_registers(0, 31);
    endtask

    // A ring reset alone leaves LOAD_GROUPS and the running loads alone,
    // apart from a CONTROL write that it catches, which may or may not be
    // carried out. A CONTROL write in the first ring cycle after the release
    // sets the rule of the next load.
    task automatic load_reset_ring(int k);
      int           first;
      int           during;
      int           after;
      int           tag;
      bit           groups;
      bit           caught;
      ring_result_t result;

      @(core_done);

      wait_quiet();
      groups = k % 2;
      caught = k >= 2;
      set_groups(groups);
      set_traffic(100, 40, 0, 0);
      first = rule_load(9, ELEMENTS, R_STORE, ELEMENTS);
      pause(PIPE_LOAD, first, 0, 30);
      pause(PIPE_LOAD, first, 8, 20);
      while (!take_first.exists(first + 1))
        @(core_done);
      if (caught) begin
        tag = ring_send(1, CSR_CONTROL, groups ? 32'h1 : 32'h1 | LOAD_GROUPS);
        while (!ring_results[tag].taken)
          @(ring_done);
        repeat (k - 2) @(ring_done);
      end

      during = -1;
      fork
        ring_reset_pulse(3, 0.9 + 3.1 * k);
        begin
          while (vif.ring_rst_n)
            @(core_done);
          during = rule_load(10, ELEMENTS, R_MASK, ELEMENTS);
        end
      join

      // request in the first ring cycle after the release
      tag = ring_send(1, CSR_CONTROL, groups ? 32'h1 : 32'h1 | LOAD_GROUPS, 2);
      ring_wait(tag, result);
      if (result.lost || result.error || result.taken_cycle != ring_release_cycle + 1)
        fail("CONTROL write in the first ring cycle after ring reset not taken and answered");
      after = rule_load(11, 16, R_ALU_A, 16);
      wait_quiet();

      expect_rule(first, groups, "running through the ring reset");
      expect_rule(during, caught ? -1 : groups, "dispatched in the ring reset");
      expect_rule(after, !groups, "after the ring reset");
      $display("load ring reset %0d: %s, %s, %s", k, rule_name(model.get(first).rule_shown),
               rule_name(model.get(during).rule_shown), rule_name(model.get(after).rule_shown));
      rule_readers.delete();
    endtask

    task automatic test_load_reset_ring();
      @(core_done);
      load_registers(0, 31);
      ring_traffic = 20;
      for (int k = 0; k < 5; k++)
        load_reset_ring(k);
      ring_traffic = 0;
      check_registers(0, 31);
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    task automatic run_test(string name);
      case (name)
        "workload":           test_workload();
        "random":             test_random();
        "conflict":           test_conflict();
        "back_to_back":       test_back_to_back();
        "counts":             test_counts();
        "chain":              test_chain();
        "hazards":            test_hazards();
        "load_chain":         test_load_chain();
        "reset_core":         test_reset_core();
        "reset_ring":         test_reset_ring();
        "crossing":           test_crossing();
        "ring":               test_ring();
        "square":             test_square();
        "slot_wait":          test_slot_wait();
        "load_rule":          test_load_rule();
        "load_handover":      test_load_handover();
        "load_sweep":         test_load_sweep();
        "load_reset_core":    test_load_reset_core();
        "load_reset_ring":    test_load_reset_ring();
        "load_behind_fma":    test_load_behind_fma();
        "mask_behind_reader": test_mask_behind_reader();
        "older_fma0":         test_older_fma0();
        default:              fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task run();
      int seed;
      int first;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    trace = 0;
    void'($value$plusargs("trace=%d", trace));
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      noise_state  = 64'hd1b5_4a32_d192_ed03 ^ (64'(seed) << 23) ^ 64'(seed);

      model               = new();
      error_count         = 0;
      cycle               = 0;
      core_live_cycles    = 0;
      core_reset_cycles   = 0;
      core_release_cycle  = -1;
      core_epoch          = 0;
      core_reset_time     = 0;
      core_release_time   = 0;
      first_cycle_checks  = 0;
      seq_holding         = 0;
      load_element        = 0;
      load_holding        = 0;
      masked_fma0         = 0;
      mask_owed           = 0;
      total_transfers     = 0;
      all_ports_first     = -1;
      all_ports_last      = -1;
      last_progress       = 0;
      boundary_gap        = 0;
      request_armed       = 0;
      request_latency_max = 0;
      request_checks      = 0;
      chain_writer        = -1;
      chain_reader        = -1;
      chain_latency_max   = 0;
      chain_checks        = 0;
      group_writer        = -1;
      group_reader        = -1;
      group_latency_min   = 1000;
      group_checks        = 0;
      load_latency_max    = 0;
      load_checks         = 0;
      follower_elements   = '{0, 0};
      held_reader         = -1;
      held_checks         = 0;
      handover_reader     = -1;
      load_settings       = '{'{start: 0, value: 0}};
      control_writes      = 0;
      rule_evidence       = '{0, 0};
      ring_next_tag       = 0;
      ring_last_in        = '0;
      ring_last_live      = 0;
      ring_last_ours      = 0;
      ring_last_request   = '{default: 0};
      ring_holding        = 0;
      ring_held           = '{default: 0};
      ring_traffic        = 0;
      ring_insist         = 0;
      ring_cycle          = 0;
      ring_bounces        = 0;
      ring_release_cycle  = 0;
      ring_lost_at_reset  = 0;
      ring_responses      = 0;
      for (int p = 0; p < READ_PORTS; p++) begin
        first_valid[p]  = 0;
        was_waiting[p]  = 0;
        held_data[p]    = '0;
        last_present[p] = 0;
        last_taken[p]   = 0;
        last_id[p]      = -1;
      end
      for (int p = 0; p <= PIPE_LOAD; p++) begin
        pause_until[p] = 0;
        pauses[p]      = {};
      end
      for (int p = 0; p < PIPE_LOAD; p++) begin
        pipe_element[p] = 0;
        pipe_queue[p]   = {};
      end
      for (int w = 0; w < W_LOAD; w++) begin
        results[w]    = {};
        gaps[w]       = {};
        hold_until[w] = 0;
      end
      for (int w = 0; w < WRITE_PORTS; w++)
        refused[w] = {};
      set_traffic(100, 100, 0, 0);

      vif.core_high_edges = 0;
      vif.ring_high_edges = 0;
      vif.seq_cmd_valid   = 0;
      vif.rd_ready        = '0;
      vif.wr_valid        = '0;
      for (int w = 0; w < WRITE_PORTS; w++)
        vif.wr_data[w] = '0;
      vif.ring_in          = '0;

      // Both resets fall after time 0 and before the first clock edge, so
      // that every asynchronous clear sees an edge from any start state.
      #(RESET_START_NS);
      vif.core_rst_n = 0;
      vif.ring_rst_n = 0;

      // ring released first
      #(3.2 * RING_PERIOD_NS - RESET_START_NS);
      @(ring_done);
      vif.ring_rst_n = 1;
      wait_cycles(5);
      vif.core_rst_n    = 1;
      core_release_time = $realtime;
      wait_cycles(4);
      if (first_cycle_checks != 1)
        fail("core reset release not seen");

      // a run may list several tests, separated by commas
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          if (first > 0)
            wait_quiet();
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end

      wait_quiet();
      if (model.unchecked_reads > 0)
        $display("%0d read elements had no defined value and were not compared", model.unchecked_reads);
      if (request_checks > 0)
        $display("FIGURE request_to_operand_cycles %0d", request_latency_max);
      end_bench();
    endtask

  endclass

endpackage
