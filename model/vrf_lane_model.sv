// ----------------------------------------------------------------------------
// vrf_lane_model.sv
// Reference model of the lane state and registers
// ----------------------------------------------------------------------------

package vrf_lane_model_pkg;

  // ==========================================================================
  // Sizes and codes of the lane
  // ==========================================================================

  localparam int REGISTERS   = 32;
  localparam int ELEMENTS    = 64;
  localparam int READ_PORTS  = 10;
  localparam int WRITE_PORTS = 4;
  localparam int PIPES       = 6;

  localparam int PIPE_FMA0  = 0;
  localparam int PIPE_FMA1  = 1;
  localparam int PIPE_ALU   = 2;
  localparam int PIPE_MASK  = 3;
  localparam int PIPE_STORE = 4;
  localparam int PIPE_LOAD  = 5;

  localparam int R_FMA0_A = 0;
  localparam int R_FMA0_B = 1;
  localparam int R_FMA0_C = 2;
  localparam int R_FMA1_A = 3;
  localparam int R_FMA1_B = 4;
  localparam int R_FMA1_C = 5;
  localparam int R_ALU_A  = 6;
  localparam int R_ALU_B  = 7;
  localparam int R_MASK   = 8;
  localparam int R_STORE  = 9;

  localparam int W_FMA0 = 0;
  localparam int W_FMA1 = 1;
  localparam int W_ALU  = 2;
  localparam int W_LOAD = 3;

  localparam int LATENCY_FMA = 4;
  localparam int LATENCY_ALU = 2;

  localparam logic [7:0] CSR_CONTROL         = 8'h00;
  localparam logic [7:0] CSR_STATUS          = 8'h01;
  localparam logic [7:0] CSR_BANK_ACCESSES   = 8'h02;
  localparam logic [7:0] CSR_CONFLICT_STALLS = 8'h03;
  localparam logic [7:0] CSR_CHAIN_STALLS    = 8'h04;

  // ==========================================================================
  // Model constants
  // ==========================================================================

  localparam int COUNTERS      = 3;
  localparam int QUIET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 40;
  localparam int REQUESTERS    = 14;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0040;

  // ==========================================================================
  // Pipes and ports
  // ==========================================================================

  function automatic bit is_arith(int pipe);
    return pipe == PIPE_FMA0 || pipe == PIPE_FMA1 || pipe == PIPE_ALU;
  endfunction

  function automatic int read_port(int pipe, int operand);
    case (pipe)
      PIPE_FMA0:  return R_FMA0_A + operand;
      PIPE_FMA1:  return R_FMA1_A + operand;
      PIPE_ALU:   return operand < 2 ? R_ALU_A + operand : -1;
      PIPE_MASK:  return operand == 0 ? R_MASK : -1;
      PIPE_STORE: return operand == 0 ? R_STORE : -1;
      default:    return -1;
    endcase
  endfunction

  function automatic int write_port(int pipe);
    case (pipe)
      PIPE_FMA0: return W_FMA0;
      PIPE_FMA1: return W_FMA1;
      PIPE_ALU:  return W_ALU;
      PIPE_LOAD: return W_LOAD;
      default:   return -1;
    endcase
  endfunction

  function automatic bit operand_used(int pipe, bit [2:0] read_en, int operand);
    if (read_port(pipe, operand) < 0)
      return 0;
    if (is_arith(pipe))
      return read_en[operand];
    return operand == 0;
  endfunction

  function automatic bit write_used(int pipe, bit write_en);
    if (pipe == PIPE_LOAD)
      return 1;
    return is_arith(pipe) && write_en;
  endfunction

  function automatic int pipe_latency(int pipe);
    return pipe == PIPE_ALU ? LATENCY_ALU : LATENCY_FMA;
  endfunction

  // Offset of each operand of a read group
  function automatic int operand_offset(int pipe, int src [3], bit [2:0] read_en, int operand);
    int slot [3];
    int offset [3];
    for (int s = 0; s < 3; s++) begin
      offset[s] = 0;
      slot[s]   = -1;
      if (!operand_used(pipe, read_en, s))
        continue;
      for (int d = 0; d < 3; d++) begin
        bit clash;
        clash = 0;
        for (int t = 0; t < s; t++)
          if (slot[t] == ((src[s] - d) & 15))
            clash = 1;
        if (!clash) begin
          offset[s] = d;
          break;
        end
      end
      slot[s] = (src[s] - offset[s]) & 15;
    end
    return offset[operand];
  endfunction

  function automatic int max_offset(int pipe, int src [3], bit [2:0] read_en);
    int result;
    result = 0;
    for (int s = 0; s < 3; s++)
      if (operand_used(pipe, read_en, s) && operand_offset(pipe, src, read_en, s) > result)
        result = operand_offset(pipe, src, read_en, s);
    return result;
  endfunction

  // ==========================================================================
  // Data of the load unit and the pipes
  // ==========================================================================

  function automatic logic [63:0] load_word(int id, int element);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9e37_79b1 ^ 32'(element) * 32'h85eb_ca6b;
    return {16'(id), 8'h5a, 8'(element), mix};
  endfunction

  function automatic logic [63:0] pipe_result(int pipe, int id, int element,
                                              logic [63:0] a, logic [63:0] b, logic [63:0] c);
    logic [63:0] mix;
    mix = {a[62:0], a[63]} ^ {b[46:0], b[63:47]} ^ {c[30:0], c[63:31]};
    return mix + {16'(id), 8'(pipe), 8'(element), 32'h0};
  endfunction

  function automatic string rule_name(int rule);
    return rule == 1 ? "by groups of four" : rule == 0 ? "element by element" : "by either rule";
  endfunction

  // ==========================================================================
  // One accepted command
  // ==========================================================================

  class vrf_command;
    int          id;
    int          pipe;
    int          src [3];
    bit [2:0]    read_en;
    int          dst;
    bit          write_en;
    int          count;
    int          accept_cycle;

    bit          reads [3];
    bit          writes;
    logic [63:0] read_value    [3][ELEMENTS];
    bit          read_known    [3][ELEMENTS];
    int          read_producer [3][ELEMENTS];
    int          read_next     [3];
    logic [63:0] write_value   [ELEMENTS];
    bit          write_known   [ELEMENTS];
    int          delivered     [ELEMENTS];
    int          write_next;

    int          pending;
    int          complete_cycle;
    bit          dropped;

    // load rule: cycles that bound its sampling, and the rule its followers showed
    int          sample_first;
    int          sample_last;
    int          rule_shown;
    int          rule_element;

    function new();
      complete_cycle = -1;
      dropped        = 0;
      sample_first   = -1;
      sample_last    = -1;
      rule_shown     = -1;
      rule_element   = -1;
    endfunction

    function bit touches(int reg_index, bit as_writer);
      if (writes && dst == reg_index)
        return 1;
      if (as_writer)
        for (int s = 0; s < 3; s++)
          if (reads[s] && src[s] == reg_index)
            return 1;
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Result of one checked read element
  // ==========================================================================

  typedef struct {
    int id;
    int operand;
    int element;
    int count;
    int producer;
    int producer_pipe;
    int delivered;
    int group_done;
    bit last;
  } read_info_t;

  // ==========================================================================
  // The model
  // ==========================================================================

  class vrf_lane_model;

    // register state after every accepted command
    logic [63:0] value  [REGISTERS][ELEMENTS];
    bit          known  [REGISTERS][ELEMENTS];
    int          writer [REGISTERS][ELEMENTS];

    // Queues per port are kept in associative arrays, because the simulator
    // loses entries of a fixed array of queues inside a class.
    vrf_command  commands    [$];
    int          read_queue  [int][$];
    int          write_queue [int][$];
    int          pending_commands;
    int          pipe_pending [8];
    int          last_activity;

    // A load with fewer than three elements can pass them all into the
    // two-entry input buffer before its dispatch, so it counts as waiting
    // until the port has taken the element two places after its first.
    int          load_elements;
    int          load_held [$];

    // control registers
    logic [31:0] control;
    bit          count_uncertain;
    logic [31:0] counter_base [COUNTERS];
    longint      event_low    [COUNTERS];
    longint      event_high   [COUNTERS];
    longint      high_at_send [COUNTERS];
    bit          maybe_events [COUNTERS];
    bit          alt_valid    [5];
    logic [31:0] alt_data     [5];

    int          unchecked_reads;

    function new();
      for (int r = 0; r < REGISTERS; r++)
        for (int i = 0; i < ELEMENTS; i++) begin
          value[r][i]  = '0;
          known[r][i]  = 0;
          writer[r][i] = -1;
        end
      pending_commands = 0;
      last_activity    = 0;
      unchecked_reads  = 0;
      load_elements    = 0;
      for (int p = 0; p < 8; p++)
        pipe_pending[p] = 0;
      for (int p = 0; p < READ_PORTS; p++)
        read_queue[p] = {};
      for (int p = 0; p < WRITE_PORTS; p++)
        write_queue[p] = {};
      clear_registers();
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    function int accept(int cycle, int pipe, int src_a, int src_b, int src_c,
                        bit [2:0] read_en, int dst, bit write_en, int count);
      vrf_command command;
      command              = new();
      command.id           = commands.size();
      command.pipe         = pipe;
      command.src[0]       = src_a;
      command.src[1]       = src_b;
      command.src[2]       = src_c;
      command.read_en      = read_en;
      command.dst          = dst;
      command.write_en     = write_en;
      command.count        = count;
      command.accept_cycle = cycle;
      command.pending      = 0;
      command.writes       = write_used(pipe, write_en);
      command.sample_first = cycle + 1;

      // read streams see every earlier write
      for (int s = 0; s < 3; s++) begin
        command.reads[s]     = operand_used(pipe, read_en, s);
        command.read_next[s] = 0;
        if (!command.reads[s])
          continue;
        command.pending += count;
        read_queue[read_port(pipe, s)].push_back(command.id);
        for (int i = 0; i < count; i++) begin
          command.read_value[s][i]    = value[command.src[s]][i];
          command.read_known[s][i]    = known[command.src[s]][i];
          command.read_producer[s][i] = writer[command.src[s]][i];
        end
      end

      // then the write stream updates the register
      command.write_next = 0;
      if (command.writes) begin
        command.pending += count;
        write_queue[write_port(pipe)].push_back(command.id);
        for (int i = 0; i < count; i++) begin
          logic [63:0] operand [3];
          bit          operand_known;
          operand_known = 1;
          for (int s = 0; s < 3; s++) begin
            operand[s] = '0;
            if (command.reads[s]) begin
              operand[s] = command.read_value[s][i];
              if (!command.read_known[s][i])
                operand_known = 0;
            end
          end
          if (pipe == PIPE_LOAD) begin
            command.write_value[i] = load_word(command.id, i);
            command.write_known[i] = 1;
          end else begin
            command.write_value[i] = pipe_result(pipe, command.id, i, operand[0], operand[1], operand[2]);
            command.write_known[i] = operand_known;
          end
          command.delivered[i] = -1;
          value[dst][i]  = command.write_value[i];
          known[dst][i]  = command.write_known[i];
          writer[dst][i] = command.id;
        end
      end

      note_overlaps(command);
      if (command.pending > 0) begin
        pending_commands++;
        pipe_pending[pipe]++;
      end else begin
        command.complete_cycle = cycle;
        last_activity          = cycle;
      end
      commands.push_back(command);
      return command.id;
    endfunction

    function vrf_command get(int id);
      return commands[id];
    endfunction

    function int next_id();
      return commands.size();
    endfunction

    // ------------------------------------------------------------------------
    // Rule of a load
    // ------------------------------------------------------------------------

    function void bound_sample(int id, int last);
      if (commands[id].sample_last < 0 || last < commands[id].sample_last)
        commands[id].sample_last = last;
    endfunction

    // Every follower element of one load must show the same rule, 1 for
    // groups of four and 0 for element by element.
    function string show_rule(int id, int rule, int element);
      vrf_command load;
      load = commands[id];
      if (load.rule_shown < 0) begin
        load.rule_shown   = rule;
        load.rule_element = element;
        return "";
      end
      if (load.rule_shown == rule)
        return "";
      return $sformatf("rule: load command %0d element %0d released %s, element %0d %s",
                       id, element, rule_name(rule), load.rule_element, rule_name(load.rule_shown));
    endfunction

    function bit expects_read(int port);
      return read_queue[port].size() > 0;
    endfunction

    function bit expects_write(int port);
      return write_queue[port].size() > 0;
    endfunction

    function int incomplete();
      return pending_commands;
    endfunction

    function bit quiet(int cycle);
      return pending_commands == 0 && cycle - last_activity >= QUIET_CYCLES;
    endfunction

    // Incomplete command of a pipe, for the busy bits
    function bit pipe_waiting(int pipe);
      return pipe_pending[pipe] > 0;
    endfunction

    local function void finish_transfer(vrf_command command, int cycle);
      command.pending--;
      last_activity = cycle;
      if (command.pending == 0) begin
        command.complete_cycle = cycle;
        pending_commands--;
        if (command.pipe == PIPE_LOAD && command.count < 3)
          load_held.push_back(load_elements - command.count + 3);
        else
          pipe_pending[command.pipe]--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Read element at a port
    // ------------------------------------------------------------------------

    // present_cycle is the first cycle in which the element was valid
    function string check_read(int port, logic [63:0] data, int present_cycle, int cycle,
                               output read_info_t info);
      vrf_command command;
      vrf_command producer;
      int         s;
      int         e;
      string      message;

      message = "";
      info    = '{default: -1};
      if (read_queue[port].size() == 0)
        return $sformatf("element on read port R%0d with no stream", port);

      command = commands[read_queue[port][0]];
      s = 0;
      while (read_port(command.pipe, s) != port)
        s++;
      e = command.read_next[s];

      info.id        = command.id;
      info.operand   = s;
      info.element   = e;
      info.count     = command.count;
      info.producer  = command.read_producer[s][e];
      info.last      = e == command.count - 1;

      // the element must not be presented before its writer delivered it
      if (info.producer >= 0) begin
        producer             = commands[info.producer];
        info.producer_pipe   = producer.pipe;
        info.delivered       = producer.delivered[e];
        if (producer.pipe == PIPE_LOAD) begin
          int group_last;
          group_last = (e / 4) * 4 + 3;
          if (group_last > producer.count - 1)
            group_last = producer.count - 1;
          info.group_done = producer.delivered[group_last];
          for (int i = (e / 4) * 4; i <= group_last; i++)
            if (producer.delivered[i] < 0)
              info.group_done = -1;
        end
        if (!producer.dropped && (info.delivered < 0 || info.delivered >= present_cycle))
          message = $sformatf("ordering: R%0d command %0d element %0d presented in cycle %0d %s",
                              port, command.id, e, present_cycle,
                              $sformatf("before command %0d delivered it", info.producer));
      end

      // value after every earlier write
      if (message == "") begin
        if (!command.read_known[s][e])
          unchecked_reads++;
        else if (data !== command.read_value[s][e])
          message = $sformatf("data: R%0d command %0d element %0d is %h, expected %h",
                              port, command.id, e, data, command.read_value[s][e]);
      end

      // a bank read unless the writer was still delivering
      count_bank_event(!(info.producer >= 0 && producer.pipe != PIPE_LOAD &&
                         (info.delivered < 0 || info.delivered + SETTLE_CYCLES >= command.accept_cycle)));

      command.read_next[s]++;
      if (command.read_next[s] == command.count)
        void'(read_queue[port].pop_front());
      finish_transfer(command, cycle);
      return message;
    endfunction

    // ------------------------------------------------------------------------
    // Write element at a port
    // ------------------------------------------------------------------------

    function string check_write(int port, logic [63:0] data, int cycle, output int id, output int element);
      vrf_command command;
      string      message;

      message = "";
      id      = -1;
      element = -1;
      if (write_queue[port].size() == 0)
        return $sformatf("element on write port W%0d with no stream", port);

      command = commands[write_queue[port][0]];
      id      = command.id;
      element = command.write_next;
      if (command.write_known[element] && data !== command.write_value[element])
        message = $sformatf("data: W%0d command %0d element %0d is %h, expected %h",
                            port, id, element, data, command.write_value[element]);
      command.delivered[element] = cycle;
      count_bank_event(1);

      if (port == W_LOAD) begin
        load_elements++;
        while (load_held.size() > 0 && load_held[0] <= load_elements) begin
          void'(load_held.pop_front());
          pipe_pending[PIPE_LOAD]--;
        end
      end

      command.write_next++;
      if (command.write_next == command.count)
        void'(write_queue[port].pop_front());
      finish_transfer(command, cycle);
      return message;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Writers that had not settled leave their whole register undefined.
    function void core_reset(int cycle);
      bit unsettled;
      int latest;
      unsettled = 0;
      latest    = 0;
      foreach (commands[id]) begin
        vrf_command command;
        command = commands[id];
        if (command.dropped)
          continue;
        if (command.pending > 0)
          unsettled = 1;
        else if (command.complete_cycle > latest)
          latest = command.complete_cycle;
        if ((unsettled || latest > cycle - SETTLE_CYCLES) && command.writes)
          for (int i = 0; i < ELEMENTS; i++) begin
            known[command.dst][i]  = 0;
            writer[command.dst][i] = -1;
          end
        if (command.pending > 0)
          command.dropped = 1;
      end
      for (int p = 0; p < READ_PORTS; p++)
        read_queue[p] = {};
      for (int p = 0; p < WRITE_PORTS; p++)
        write_queue[p] = {};
      pending_commands = 0;
      for (int p = 0; p < 8; p++)
        pipe_pending[p] = 0;
      load_elements    = 0;
      load_held        = {};
      last_activity    = cycle;
      clear_registers();
    endfunction

    // ==========================================================================
    // Control registers
    // ==========================================================================

    local function void clear_registers();
      control         = '0;
      count_uncertain = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_base[c] = '0;
        event_low[c]    = 0;
        event_high[c]   = 0;
        high_at_send[c] = 0;
        maybe_events[c] = 0;
      end
      for (int a = 0; a < 5; a++)
        alt_valid[a] = 0;
    endfunction

    local function bit counting();
      return control[0] || count_uncertain;
    endfunction

    local function void count_bank_event(bit certain);
      if (!counting())
        return;
      event_high[0]++;
      if (certain && !count_uncertain)
        event_low[0]++;
    endfunction

    // A stall is only possible where streams overlap in time.
    local function void note_overlaps(vrf_command command);
      bit conflict;
      bit chain;
      int streams;
      streams = command.writes;
      for (int s = 0; s < 3; s++)
        streams += command.reads[s];
      conflict = streams > 1;
      chain    = 0;
      for (int s = 0; s < 3; s++)
        if (command.reads[s] && command.writes && command.src[s] == command.dst)
          chain = 1;
      foreach (commands[id]) begin
        vrf_command older;
        older = commands[id];
        if (older.dropped || (older.pending == 0 && older.complete_cycle + QUIET_CYCLES < command.accept_cycle))
          continue;
        if (!(older.pipe == PIPE_LOAD && command.pipe == PIPE_LOAD))
          conflict = 1;
        if (command.writes && older.touches(command.dst, 1))
          chain = 1;
        for (int s = 0; s < 3; s++)
          if (command.reads[s] && older.touches(command.src[s], 0))
            chain = 1;
      end
      if (conflict)
        maybe_events[1] = 1;
      if (chain)
        maybe_events[2] = 1;
    endfunction

    // Called once a cycle: stalls can only be counted while commands run.
    function void tick(int cycle);
      if (!counting() || quiet(cycle))
        return;
      for (int c = 1; c < COUNTERS; c++)
        event_high[c] += REQUESTERS;
    endfunction

    // Bounds of a counter as base plus events
    function void counter_bounds(int index, bit quiet_now, output longint low, output longint high);
      low  = quiet_now ? event_low[index] : 0;
      high = event_high[index];
      if (index > 0 && !maybe_events[index])
        high = low;
    endfunction

    function void expect_no_events(int index);
      maybe_events[index] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ring requests
    // ------------------------------------------------------------------------

    function void write_sent(logic [7:0] addr, bit quiet_now);
      if (addr == CSR_CONTROL && !quiet_now)
        count_uncertain = 1;
      if (addr >= CSR_BANK_ACCESSES && addr <= CSR_CHAIN_STALLS)
        high_at_send[addr - CSR_BANK_ACCESSES] = quiet_now ? -1 : event_high[addr - CSR_BANK_ACCESSES];
    endfunction

    function void write_done(logic [7:0] addr, logic [31:0] data);
      int c;
      if (addr == CSR_CONTROL) begin
        control         = {31'b0, data[0]};
        count_uncertain = 0;
      end
      if (addr >= CSR_BANK_ACCESSES && addr <= CSR_CHAIN_STALLS) begin
        c               = addr - CSR_BANK_ACCESSES;
        counter_base[c] = data;
        event_low[c]    = 0;
        event_high[c]   = high_at_send[c] < 0 ? 0 : event_high[c] - high_at_send[c];
        maybe_events[c] = high_at_send[c] >= 0;
      end
      if (addr <= CSR_CHAIN_STALLS)
        alt_valid[addr] = 0;
    endfunction

    // A write whose response was lost may or may not have been carried out.
    function void write_lost(logic [7:0] addr, logic [31:0] data);
      if (addr == CSR_STATUS || addr > CSR_CHAIN_STALLS)
        return;
      alt_valid[addr] = 1;
      alt_data[addr]  = addr == CSR_CONTROL ? {31'b0, data[0]} : data;
      if (addr == CSR_CONTROL)
        count_uncertain = 1;
    endfunction

    // Register value where it is known exactly
    function bit predict(logic [7:0] addr, bit quiet_now, output logic [31:0] data);
      longint low;
      longint high;
      data = '0;
      if (addr > CSR_CHAIN_STALLS || alt_valid[addr])
        return 0;
      if (addr == CSR_CONTROL) begin
        data = control;
        return !count_uncertain;
      end
      if (addr == CSR_STATUS) begin
        data = STATUS_IDLE;
        return quiet_now;
      end
      counter_bounds(addr - CSR_BANK_ACCESSES, quiet_now, low, high);
      data = counter_base[addr - CSR_BANK_ACCESSES] + 32'(low);
      return quiet_now && low == high;
    endfunction

    function bit mapped(logic [7:0] addr);
      return addr <= CSR_CHAIN_STALLS;
    endfunction

    // Check read data of a register and settle any open alternative.
    function string check_register(logic [7:0] addr, logic [31:0] data, bit quiet_now);
      longint low;
      longint high;
      logic [31:0] base;
      if (addr > CSR_CHAIN_STALLS)
        return "";
      if (alt_valid[addr] && data === alt_data[addr]) begin
        write_done(addr, data);
        return "";
      end
      alt_valid[addr] = 0;
      if (addr == CSR_CONTROL) begin
        count_uncertain = 0;
        if (data !== control)
          return $sformatf("CONTROL reads %h, expected %h", data, control);
        return "";
      end
      if (addr == CSR_STATUS) begin
        if (quiet_now && data !== STATUS_IDLE)
          return $sformatf("STATUS reads %h on an idle lane, expected %h", data, STATUS_IDLE);
        if (data[31:7] !== '0)
          return $sformatf("STATUS reads %h, bits 31:7 must be 0", data);
        return "";
      end
      base = counter_base[addr - CSR_BANK_ACCESSES];
      counter_bounds(addr - CSR_BANK_ACCESSES, quiet_now, low, high);
      if ($isunknown(data) || longint'(32'(data - base - 32'(low))) > high - low)
        return $sformatf("counter %0d reads %0d, expected %0d to %0d", addr, data,
                         32'(base + 32'(low)), 32'(base + 32'(high)));
      return "";
    endfunction

  endclass

endpackage
