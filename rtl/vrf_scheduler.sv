// ----------------------------------------------------------------------------
// vrf_scheduler.sv
// Slot scheduler of the lane
// ----------------------------------------------------------------------------

module vrf_scheduler
  import vrf_pkg::*;
  import vrf_sched_pkg::*;
#(
  parameter int SKEW_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // commands
  input  logic             seq_cmd_valid,
  output logic             seq_cmd_ready,
  input  logic [2:0]       seq_cmd_pipe,
  input  logic [4:0]       seq_cmd_src_a,
  input  logic [4:0]       seq_cmd_src_b,
  input  logic [4:0]       seq_cmd_src_c,
  input  logic [2:0]       seq_cmd_read_en,
  input  logic [4:0]       seq_cmd_dst,
  input  logic             seq_cmd_write_en,
  input  logic [6:0]       seq_cmd_count,
  output logic [5:0]       seq_busy,

  // port handshakes
  input  logic [9:0]       port_take,
  input  logic [3:0]       wport_accept,

  // banks
  output logic [15:0]      bank_en,
  output logic [15:0]      bank_we,
  output logic [15:0][6:0] bank_addr,
  output logic [15:0][3:0] bank_wsel,
  output logic [3:0]       wport_pop,

  // read ports
  output logic [9:0]       rd_grant,
  output logic [9:0][15:0] rd_bank,
  output logic [9:0]       byp_take,
  output logic [9:0][3:0]  byp_src,

  // status and events
  output logic             idle,
  output logic [4:0]       event_access,
  output logic [3:0]       event_conflict,
  output logic [3:0]       event_chain
);

  localparam int CREDITS = SKEW_DEPTH + 1;

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  // command queue and head
  logic                              dispatch;
  logic                              queue_empty_next;
  logic                              head_valid;
  logic [2:0]                        head_pipe;
  logic [4:0]                        head_src_a;
  logic [4:0]                        head_src_b;
  logic [4:0]                        head_src_c;
  logic [2:0]                        head_read_en;
  logic [4:0]                        head_dst;
  logic                              head_write_en;
  logic [5:0]                        head_last;

  // head decode
  logic                              head_fma;
  logic                              head_alu;
  logic [3:0]                        head_port;
  logic                              head_has_write;
  logic [2:0]                        head_op_en;
  logic [2:0][4:0]                   head_op_reg;
  logic [2:0][1:0]                   head_offset;
  logic [1:0]                        head_offset_max;
  logic [GROUPS-1:0]                 head_pipe_group;
  logic [GROUPS-1:0]                 head_group;
  logic [3:0]                        head_slot_b;
  logic [3:0]                        head_slot_c_late;
  logic                              head_c_taken_0;
  logic                              head_c_taken_1;
  logic [3:0]                        head_write_lead;
  logic [15:0]                       head_write_predicted;

  // slot map and dispatch
  logic [1:0][15:0]                  slot_taken;
  logic [1:0][15:0]                  slot_own_write;
  logic [1:0][11:0][15:0]            slot_behind;
  logic [1:0][2:0]                   head_op_taken;
  logic [1:0]                        head_write_taken;
  logic [1:0]                        head_fits;
  logic                              head_slots_free;
  logic [GROUPS-1:0]                 group_held_q;
  logic [2:0]                        active_held_q;
  logic [2:0]                        pending_held_q;
  logic                              load_held_q;
  logic                              head_context_free;
  logic                              head_ports_idle;
  logic                              head_ports_ending;
  logic                              head_ready;
  logic                              slot_held;
  logic [3:0]                        slot_wait_q;
  logic                              slot_wait_over;
  logic [GROUPS-1:0]                 ports_free;
  logic [3:0]                        port_dispatch;

  // read groups
  logic [GROUPS-1:0]                 group_valid_q;
  logic [GROUPS-1:0][6:0]            group_step_q;
  logic [GROUPS-1:0][6:0]            group_final_q;
  logic [GROUPS-1:0][5:0]            group_last_q;
  logic [GROUPS-1:0]                 group_alloc;
  logic [GROUPS-1:0]                 group_at_final_q;
  logic [GROUPS-1:0]                 group_go;
  logic [GROUPS-1:0]                 group_end;
  logic [GROUPS-1:0]                 group_valid_next;

  // read operands
  logic [9:0]                        op_enable_q;
  logic [9:0][4:0]                   op_reg_q;
  logic [9:0][7:0]                   op_element_q;
  logic [9:0][15:0]                  op_bank_q;
  logic [9:0]                        op_in_range_q;
  logic [9:0]                        op_done_q;
  logic [9:0]                        op_started_q;
  logic [9:0]                        op_live;
  logic [9:0]                        op_go;
  logic [9:0]                        op_alloc;
  logic [9:0]                        op_new;
  logic [9:0]                        op_new_en;
  logic [9:0][4:0]                   op_new_reg;
  logic [9:0][1:0]                   op_new_offset;
  logic [9:0]                        op_last_q;
  logic [9:0]                        op_at_zero_q;
  logic [9:0]                        op_at_minus_one_q;
  logic [9:0]                        op_first;
  logic [9:0]                        op_new_in_range;
  logic [9:0]                        op_in_range_next;
  logic [9:0]                        op_done_next;
  logic [9:0]                        op_started_next;
  logic [9:0][6:0]                   op_addr;

  // write contexts, 0 to 3 active and 4 to 7 pending
  logic [CONTEXTS-1:0]               context_valid_q;
  logic [CONTEXTS-1:0][4:0]          context_dst_q;
  logic [CONTEXTS-1:0][5:0]          context_last_q;
  logic [3:0][5:0]                   write_element_q;
  logic [3:0][6:0]                   write_element_after_q;
  logic [3:0][7:0]                   write_element_before_q;
  logic [1:0][6:0]                   load_release;
  logic [1:0][7:0]                   load_release_before;
  logic [1:0]                        load_take;
  logic [3:0][15:0]                  write_bank_q;
  logic [2:0][15:0]                  predicted_active_q;
  logic [2:0][15:0]                  predicted_pending_q;
  logic [2:0]                        own_active_q;
  logic [2:0]                        own_pending_q;
  logic [CONTEXTS-1:0]               context_new;
  logic [CONTEXTS-1:0]               context_valid_next;
  logic [3:0]                        write_go;
  logic [3:0]                        write_at_last_q;
  logic [3:0]                        write_started_q;
  logic [3:0]                        write_end;
  logic [3:0]                        promote;
  logic [2:0][15:0]                  predicted_active_kept;
  logic [2:0][15:0]                  predicted_pending_kept;
  logic [3:0][6:0]                   write_addr;

  // write buffers and credits
  logic [3:0]                        accept_q;
  logic [3:0][1:0]                   held_count_q;
  logic [3:0]                        held_q;
  logic [3:0][1:0]                   held_count_next;
  logic [9:0]                        take_q;
  logic [9:0][2:0]                   credit_count_q;
  logic [9:0]                        op_credit_q;
  logic [9:0][2:0]                   credit_count_next;
  logic [9:0]                        op_granted;

  // age, chaining and grant
  logic [AGES-1:0][AGES-1:0]         older;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] older_requesters;
  logic [9:0]                        op_use_bank;
  logic [9:0][3:0]                   op_bypass_port;
  logic [GROUPS-1:0]                 group_dep_ok;
  logic [GROUPS-1:0][3:0]            group_bypass_port;
  logic [3:0]                        write_dep_ok;
  logic [REQUESTERS-1:0]             requested;
  logic [REQUESTERS-1:0]             ready;
  logic [REQUESTERS-1:0]             lost;
  logic [GROUPS-1:0]                 bypass_lost;

  // events
  logic [REQUESTERS-1:0]             conflict;
  logic [REQUESTERS-1:0]             chain;
  logic [15:0]                       access_q;
  logic [REQUESTERS-1:0]             conflict_q;
  logic [REQUESTERS-1:0]             chain_q;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  vrf_sched_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_ready    (seq_cmd_ready),
    .seq_cmd_pipe     (seq_cmd_pipe),
    .seq_cmd_src_a    (seq_cmd_src_a),
    .seq_cmd_src_b    (seq_cmd_src_b),
    .seq_cmd_src_c    (seq_cmd_src_c),
    .seq_cmd_read_en  (seq_cmd_read_en),
    .seq_cmd_dst      (seq_cmd_dst),
    .seq_cmd_write_en (seq_cmd_write_en),
    .seq_cmd_count    (seq_cmd_count),
    .seq_busy         (seq_busy),
    .dispatch         (dispatch),
    .head_valid       (head_valid),
    .head_pipe        (head_pipe),
    .head_src_a       (head_src_a),
    .head_src_b       (head_src_b),
    .head_src_c       (head_src_c),
    .head_read_en     (head_read_en),
    .head_dst         (head_dst),
    .head_write_en    (head_write_en),
    .head_last        (head_last),
    .empty_next       (queue_empty_next)
  );

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  assign head_fma = (head_pipe == PIPE_FMA0) | (head_pipe == PIPE_FMA1);
  assign head_alu = head_pipe == PIPE_ALU;

  // streams
  assign head_op_en[0] = head_read_en[0] & (head_pipe < PIPE_LOAD);
  assign head_op_en[1] = head_read_en[1] & (head_fma | head_alu);
  assign head_op_en[2] = head_read_en[2] & head_fma;
  assign head_op_reg   = {head_src_c, head_src_b, head_src_a};

  assign head_port[W_FMA0] = head_pipe == PIPE_FMA0;
  assign head_port[W_FMA1] = head_pipe == PIPE_FMA1;
  assign head_port[W_ALU]  = head_pipe == PIPE_ALU;
  assign head_port[W_LOAD] = head_pipe == PIPE_LOAD;
  assign head_has_write    = head_write_en & (|head_port);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_pipe_group[g] = head_pipe == 3'(g);
      head_group[g]      = head_pipe_group[g] & (|head_op_en);
    end
  end

  // offsets of operands whose slots would coincide
  assign head_offset[0]   = 2'd0;
  assign head_offset[1]   = {1'b0, head_op_en[0] & (head_src_b[3:0] == head_src_a[3:0])};
  assign head_slot_b      = head_src_b[3:0] - {3'b000, head_offset[1][0]};
  assign head_slot_c_late = head_src_c[3:0] - 4'd1;
  assign head_c_taken_0   = (head_op_en[0] & (head_src_c[3:0] == head_src_a[3:0]))
                            | (head_op_en[1] & (head_src_c[3:0] == head_slot_b));
  assign head_c_taken_1   = (head_op_en[0] & (head_slot_c_late == head_src_a[3:0]))
                            | (head_op_en[1] & (head_slot_c_late == head_slot_b));
  assign head_offset[2]   = ~head_c_taken_0 ? 2'd0 : ~head_c_taken_1 ? 2'd1 : 2'd2;

  always_comb begin
    head_offset_max = 2'd0;
    for (int p = 0; p < 3; p++) begin
      if (head_op_en[p] && head_offset[p] > head_offset_max) begin
        head_offset_max = head_offset[p];
      end
    end
  end

  // The write of element 0 is granted d_max + L + 4 cycles after the group's
  // first grant.
  assign head_write_lead      = {2'b00, head_offset_max} + (head_fma ? 4'(LATENCY_FMA) : 4'(LATENCY_ALU)) + 4'd4;
  assign head_write_predicted = decode(head_dst[3:0] - head_write_lead);

  // --------------------------------------------------------------------------
  // Slot map and dispatch
  // --------------------------------------------------------------------------

  // The head's own read group ends before its streams start, and the other
  // context of its own write port before its write stream starts, so each is
  // left out of that test alone. The read streams start at once and must
  // still miss the write streams of their own port. Map 0 holds every
  // stream, and map 1 only the streams that advanced in the last cycle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      slot_taken[m]     = '0;
      slot_own_write[m] = '0;
      for (int s = 0; s < 10; s++) begin
        slot_taken[m] = slot_taken[m]
                        | (op_bank_q[s] & {16{op_live[s] & ~head_pipe_group[group_of(s)]
                                              & ~((m != 0) & group_held_q[group_of(s)])}});
      end
      for (int w = 0; w < 3; w++) begin
        slot_taken[m]     = slot_taken[m]
                            | (predicted_active_q[w] & {16{context_valid_q[w] & ~head_port[w]
                                                            & ~((m != 0) & active_held_q[w])}})
                            | (predicted_pending_q[w] & {16{context_valid_q[4+w] & ~head_port[w]
                                                             & ~((m != 0) & pending_held_q[w])}});
        slot_own_write[m] = slot_own_write[m]
                            | (predicted_active_q[w] & {16{context_valid_q[w] & head_port[w]
                                                            & ~((m != 0) & active_held_q[w])}})
                            | (predicted_pending_q[w] & {16{context_valid_q[4+w] & head_port[w]
                                                             & ~((m != 0) & pending_held_q[w])}});
      end
      slot_taken[m] = slot_taken[m]
                      | (write_bank_q[W_LOAD] & {16{context_valid_q[W_LOAD] & write_started_q[W_LOAD]
                                                    & ~head_port[W_LOAD] & ~((m != 0) & load_held_q)}});
    end
  end

  // A stream on register r with offset d sits k = d + 1 slots behind bank r
  // in the dispatch cycle, and its write k = d_max + L + 5 behind. The map is
  // turned by each k first, so the offsets only pick among the results.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 12; k++) begin
        for (int x = 0; x < 16; x++) begin
          if (k < 4) begin
            slot_behind[m][k][x] = slot_taken[m][(x - k + 32) % 16] | slot_own_write[m][(x - k + 32) % 16];
          end else begin
            slot_behind[m][k][x] = slot_taken[m][(x - k + 32) % 16];
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      head_op_taken[m][0] = slot_behind[m][1][head_src_a[3:0]];
      head_op_taken[m][1] = head_offset[1][0] ? slot_behind[m][2][head_src_b[3:0]] : slot_behind[m][1][head_src_b[3:0]];
      head_op_taken[m][2] = (head_offset[2] == 2'd0) ? slot_behind[m][1][head_src_c[3:0]]
                          : (head_offset[2] == 2'd1) ? slot_behind[m][2][head_src_c[3:0]]
                          : slot_behind[m][3][head_src_c[3:0]];
      case ({head_fma, head_offset_max})
        3'b000:  head_write_taken[m] = slot_behind[m][LATENCY_ALU+5][head_dst[3:0]];
        3'b001:  head_write_taken[m] = slot_behind[m][LATENCY_ALU+6][head_dst[3:0]];
        3'b100:  head_write_taken[m] = slot_behind[m][LATENCY_FMA+5][head_dst[3:0]];
        3'b101:  head_write_taken[m] = slot_behind[m][LATENCY_FMA+6][head_dst[3:0]];
        default: head_write_taken[m] = slot_behind[m][LATENCY_FMA+7][head_dst[3:0]];
      endcase
      head_fits[m] = ~|(head_op_en & head_op_taken[m]) & ~(head_has_write & (head_fma | head_alu) & head_write_taken[m]);
    end
  end

  assign head_slots_free   = head_fits[0];
  assign head_context_free = ~head_has_write | ~|(head_port & context_valid_q[7:4]);
  assign head_ports_idle   = ~|(head_group & group_valid_q);
  assign head_ports_ending = |(head_group & group_end);
  assign head_ready        = head_valid & (head_slots_free | slot_wait_over) & head_context_free;

  assign dispatch = head_ready & (head_ports_idle | head_ports_ending);

  // A stalled stream moves back one slot a cycle, as the rotations of a
  // waiting command do, so it can hold that command's slot for as long as it
  // stalls. After 15 cycles held only by streams that did not advance, the
  // command goes without the slot test and the grant sorts out the shared
  // slot.
  assign slot_held      = head_valid & head_context_free & head_ports_idle & ~head_fits[0] & head_fits[1];
  assign slot_wait_over = &slot_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait_q <= '0;
    end else if (dispatch) begin
      slot_wait_q <= '0;
    end else if (slot_held & ~slot_wait_over) begin
      slot_wait_q <= slot_wait_q + 4'd1;
    end
  end

  // streams that did not advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_held_q   <= '0;
      active_held_q  <= '0;
      pending_held_q <= '0;
      load_held_q    <= 1'b0;
    end else begin
      group_held_q <= group_valid_q & ~group_go;
      for (int w = 0; w < 3; w++) begin
        active_held_q[w]  <= context_valid_q[w] & ~context_new[w] & ~promote[w]
                             & ((own_active_q[w] & ~group_go[w]) | (write_started_q[w] & ~write_go[w]));
        pending_held_q[w] <= context_valid_q[4+w] & ~context_new[4+w] & ~promote[w] & own_pending_q[w] & ~group_go[w];
      end
      load_held_q <= context_valid_q[W_LOAD] & ~context_new[W_LOAD] & ~promote[W_LOAD] & write_started_q[W_LOAD] & ~write_go[W_LOAD];
    end
  end

  // Only the head's own group can hold its ports, so each group and each
  // write port takes the dispatch from that group's proceed alone.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ports_free[g]  = ~group_valid_q[g] | (group_go[g] & group_at_final_q[g]);
      group_alloc[g] = head_group[g] & head_ready & ports_free[g];
    end
  end

  // contexts of the dispatched command
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      port_dispatch[w] = head_has_write & head_port[w] & head_ready;
      if (w < W_LOAD) begin
        port_dispatch[w] = port_dispatch[w] & (~head_group[w] | ports_free[w]);
      end
      context_new[w]   = port_dispatch[w] & (~context_valid_q[w] | write_end[w]);
      context_new[4+w] = port_dispatch[w] & context_valid_q[w] & ~write_end[w];
    end
  end

  // --------------------------------------------------------------------------
  // Read groups
  // --------------------------------------------------------------------------

  assign group_end        = group_go & group_at_final_q;
  assign group_valid_next = group_alloc | (group_valid_q & ~group_end);

  // The flag of the final step is a register of its own, so that the
  // proceed meets no comparison on its way to the next state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q    <= '0;
      group_step_q     <= '0;
      group_final_q    <= '0;
      group_last_q     <= '0;
      group_at_final_q <= '1;
    end else begin
      group_valid_q <= group_valid_next;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_alloc[g]) begin
          group_step_q[g]     <= '0;
          group_final_q[g]    <= {1'b0, head_last} + {5'b00000, head_offset_max};
          group_last_q[g]     <= head_last;
          group_at_final_q[g] <= (head_last == 6'd0) & (head_offset_max == 2'd0);
        end else if (group_go[g]) begin
          group_step_q[g]     <= group_step_q[g] + 7'd1;
          group_at_final_q[g] <= group_step_q[g] + 7'd1 == group_final_q[g];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read operands
  // --------------------------------------------------------------------------

  // An operand with offset d reads element e - d, held here as its own
  // element number, which is negative before the first.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      op_live[s]          = group_valid_q[group_of(s)] & op_enable_q[s];
      op_go[s]            = group_go[group_of(s)];
      op_alloc[s]         = group_alloc[group_of(s)];
      op_new_en[s]        = head_op_en[position_of(s)];
      op_new_reg[s]       = head_op_reg[position_of(s)];
      op_new_offset[s]    = head_offset[position_of(s)];
      op_new[s]           = op_alloc[s] & op_new_en[s];
      op_first[s]         = op_enable_q[s] & op_at_minus_one_q[s];
      op_new_in_range[s]  = op_new_en[s] & (op_new_offset[s] == 2'd0);
      op_addr[s]          = {op_reg_q[s], op_element_q[s][5:4]};
      if (op_alloc[s]) begin
        op_in_range_next[s] = op_new_in_range[s];
        op_done_next[s]     = 1'b0;
        op_started_next[s]  = 1'b0;
      end else if (op_go[s]) begin
        op_in_range_next[s] = op_first[s] | (op_in_range_q[s] & ~op_last_q[s]);
        op_done_next[s]     = op_done_q[s] | (op_in_range_q[s] & op_last_q[s]);
        op_started_next[s]  = op_in_range_q[s] | op_done_q[s];
      end else begin
        op_in_range_next[s] = op_in_range_q[s];
        op_done_next[s]     = op_done_q[s];
        op_started_next[s]  = op_started_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_enable_q   <= '0;
      op_reg_q      <= '0;
      op_element_q  <= '0;
      op_bank_q     <= '0;
      op_in_range_q <= '0;
      op_done_q     <= '0;
      op_started_q  <= '0;
    end else begin
      op_in_range_q <= op_in_range_next;
      op_done_q     <= op_done_next;
      op_started_q  <= op_started_next;
      for (int s = 0; s < 10; s++) begin
        if (op_alloc[s]) begin
          op_enable_q[s]  <= op_new_en[s];
          op_reg_q[s]     <= op_new_reg[s];
          op_element_q[s] <= 8'd0 - {6'd0, op_new_offset[s]};
          op_bank_q[s]    <= decode(op_new_reg[s][3:0] - {2'b00, op_new_offset[s]});
        end else if (op_go[s]) begin
          op_element_q[s] <= op_element_q[s] + 8'd1;
          op_bank_q[s]    <= rotate(op_bank_q[s]);
        end
      end
    end
  end

  // Comparisons of the element number are kept as registers for the same
  // reason as the final step of a group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_last_q         <= '1;
      op_at_zero_q      <= '1;
      op_at_minus_one_q <= '0;
    end else begin
      for (int s = 0; s < 10; s++) begin
        if (op_alloc[s]) begin
          op_last_q[s]         <= (op_new_offset[s] == 2'd0) & (head_last == 6'd0);
          op_at_zero_q[s]      <= op_new_offset[s] == 2'd0;
          op_at_minus_one_q[s] <= op_new_offset[s] == 2'd1;
        end else if (op_go[s]) begin
          op_last_q[s]         <= op_element_q[s] + 8'd1 == {2'b00, group_last_q[group_of(s)]};
          op_at_zero_q[s]      <= op_at_minus_one_q[s];
          op_at_minus_one_q[s] <= op_element_q[s] == 8'hfe;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write contexts
  // --------------------------------------------------------------------------

  // The pending context becomes active in the cycle after the active one
  // takes its last element.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_end[w]            = write_go[w] & write_at_last_q[w];
      promote[w]              = write_end[w] & context_valid_q[4+w];
      context_valid_next[w]   = context_new[w] | promote[w] | (context_valid_q[w] & ~write_end[w]);
      context_valid_next[4+w] = context_new[4+w] | (context_valid_q[4+w] & ~promote[w]);
      write_addr[w]           = {context_dst_q[w], write_element_q[w][5:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid_q <= '0;
      context_dst_q   <= '0;
      context_last_q  <= '0;
      write_element_q <= '0;
      write_bank_q    <= '0;
    end else begin
      context_valid_q <= context_valid_next;
      for (int w = 0; w < 4; w++) begin
        if (context_new[w]) begin
          context_dst_q[w]   <= head_dst;
          context_last_q[w]  <= head_last;
          write_element_q[w] <= '0;
          write_bank_q[w]    <= decode(head_dst[3:0]);
        end else if (promote[w]) begin
          context_dst_q[w]   <= context_dst_q[4+w];
          context_last_q[w]  <= context_last_q[4+w];
          write_element_q[w] <= '0;
          write_bank_q[w]    <= decode(context_dst_q[4+w][3:0]);
        end else if (write_go[w]) begin
          write_element_q[w] <= write_element_q[w] + 6'd1;
          write_bank_q[w]    <= rotate(write_bank_q[w]);
        end
        if (context_new[4+w]) begin
          context_dst_q[4+w]  <= head_dst;
          context_last_q[4+w] <= head_last;
        end
      end
    end
  end

  // The element numbers beside each writer's, and its comparisons, are kept
  // in registers, so that the distances to readers and other writers are
  // comparisons of registers and the proceed meets none of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_element_after_q  <= {4{7'd1}};
      write_element_before_q <= {4{8'hff}};
      write_at_last_q        <= '1;
      write_started_q        <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (context_new[w]) begin
          write_at_last_q[w] <= head_last == 6'd0;
        end else if (promote[w]) begin
          write_at_last_q[w] <= context_last_q[4+w] == 6'd0;
        end else if (write_go[w]) begin
          write_at_last_q[w] <= write_element_after_q[w][5:0] == context_last_q[w];
        end
        if (context_new[w] | promote[w]) begin
          write_element_after_q[w]  <= 7'd1;
          write_element_before_q[w] <= 8'hff;
          write_started_q[w]        <= 1'b0;
        end else if (write_go[w]) begin
          write_element_after_q[w]  <= write_element_after_q[w] + 7'd1;
          write_element_before_q[w] <= {2'b00, write_element_q[w]};
          write_started_q[w]        <= write_element_after_q[w][5:0] != 6'd0;
        end
      end
    end
  end

  // The predicted slot moves back while the command's read group stalls,
  // and once the stream has written, in each cycle that it does not write.
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      if ((own_active_q[w] & ~group_go[w]) | (write_started_q[w] & ~write_go[w])) begin
        predicted_active_kept[w] = predicted_active_q[w];
      end else begin
        predicted_active_kept[w] = rotate(predicted_active_q[w]);
      end
      if (own_pending_q[w] & ~group_go[w]) begin
        predicted_pending_kept[w] = predicted_pending_q[w];
      end else begin
        predicted_pending_kept[w] = rotate(predicted_pending_q[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_active_q  <= '0;
      predicted_pending_q <= '0;
      own_active_q        <= '0;
      own_pending_q       <= '0;
    end else begin
      for (int w = 0; w < 3; w++) begin
        if (context_new[w]) begin
          predicted_active_q[w] <= head_write_predicted;
          own_active_q[w]       <= |head_op_en;
        end else if (promote[w]) begin
          predicted_active_q[w] <= predicted_pending_kept[w];
          own_active_q[w]       <= own_pending_q[w] & ~group_end[w];
        end else begin
          predicted_active_q[w] <= predicted_active_kept[w];
          own_active_q[w]       <= own_active_q[w] & ~group_end[w];
        end
        if (context_new[4+w]) begin
          predicted_pending_q[w] <= head_write_predicted;
          own_pending_q[w]       <= |head_op_en;
        end else begin
          predicted_pending_q[w] <= predicted_pending_kept[w];
          own_pending_q[w]       <= own_pending_q[w] & ~group_end[w];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write buffers
  // --------------------------------------------------------------------------

  // The count lags the buffer by the accept of the last cycle, which the
  // request adds back.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      held_count_next[w] = held_count_q[w] + {1'b0, accept_q[w]} - {1'b0, write_go[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q     <= '0;
      held_count_q <= '0;
      held_q       <= '0;
    end else begin
      accept_q     <= wport_accept;
      held_count_q <= held_count_next;
      for (int w = 0; w < 4; w++) begin
        held_q[w] <= held_count_next[w] != 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A take returns its credit one cycle late, through take_q.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      op_granted[s]        = op_go[s] & op_in_range_q[s];
      credit_count_next[s] = credit_count_q[s] + {2'b00, op_granted[s]} - {2'b00, take_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q         <= '0;
      credit_count_q <= '0;
      op_credit_q    <= '0;
    end else begin
      take_q         <= port_take;
      credit_count_q <= credit_count_next;
      for (int s = 0; s < 10; s++) begin
        op_credit_q[s] <= ~op_in_range_next[s] | (credit_count_next[s] < 3'(CREDITS));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age
  // --------------------------------------------------------------------------

  vrf_sched_age u_age (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_group ({8'd0, group_alloc}),
    .alloc_write ({context_new, 5'd0}),
    .promote     (promote),
    .older       (older)
  );

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      for (int j = 0; j < REQUESTERS; j++) begin
        older_requesters[k][j] = older[k][j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dependencies and chaining
  // --------------------------------------------------------------------------

  vrf_sched_load_release u_load_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (context_new[W_LOAD] | promote[W_LOAD]),
    .load_go        (write_go[W_LOAD]),
    .element        (write_element_q[W_LOAD]),
    .element_after  (write_element_after_q[W_LOAD]),
    .release_bound  (load_release),
    .release_before (load_release_before),
    .take           (load_take)
  );

  vrf_sched_depend u_depend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .op_live              (op_live),
    .op_reg               (op_reg_q),
    .op_element           (op_element_q),
    .op_in_range          (op_in_range_q),
    .op_done              (op_done_q),
    .op_started           (op_started_q),
    .op_first             (op_first),
    .op_last              (op_last_q),
    .op_at_zero           (op_at_zero_q),
    .op_at_minus_one      (op_at_minus_one_q),
    .op_alloc             (op_alloc),
    .op_new               (op_new),
    .op_new_reg           (op_new_reg),
    .op_new_in_range      (op_new_in_range),
    .group_valid          (group_valid_q),
    .group_at_final       (group_at_final_q),
    .group_alloc          (group_alloc),
    .context_valid        (context_valid_q),
    .context_dst          (context_dst_q),
    .context_new          (context_new),
    .new_dst              (head_dst),
    .write_element        (write_element_q),
    .write_element_after  (write_element_after_q),
    .write_element_before (write_element_before_q),
    .load_release         (load_release),
    .load_release_before  (load_release_before),
    .load_take            (load_take),
    .write_at_last        (write_at_last_q),
    .write_started        (write_started_q),
    .ready                (ready),
    .lost                 (lost),
    .bypass_lost          (bypass_lost),
    .op_use_bank          (op_use_bank),
    .op_bypass_port       (op_bypass_port),
    .group_dep_ok         (group_dep_ok),
    .group_bypass_port    (group_bypass_port),
    .write_dep_ok         (write_dep_ok)
  );

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  vrf_sched_grant u_grant (
    .rst_n             (rst_n),
    .group_dep_ok      (group_dep_ok),
    .group_bypass_port (group_bypass_port),
    .op_credit         (op_credit_q),
    .op_take           (take_q),
    .op_use_bank       (op_use_bank),
    .op_bank           (op_bank_q),
    .op_addr           (op_addr),
    .write_dep_ok      (write_dep_ok),
    .write_held        (held_q),
    .write_accept      (accept_q),
    .write_bank        (write_bank_q),
    .write_addr        (write_addr),
    .older             (older_requesters),
    .ready             (ready),
    .requested         (requested),
    .lost              (lost),
    .bypass_lost       (bypass_lost),
    .bank_en           (bank_en),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wsel         (bank_wsel),
    .wport_pop         (wport_pop)
  );

  // The proceed signals drive several hundred loads, so the top, the
  // dependency terms and the bank selects each form their own copy.
  assign group_go = ready[GROUPS-1:0] & ~lost[GROUPS-1:0] & ~bypass_lost;
  assign write_go = ready[REQUESTERS-1:GROUPS] & ~lost[REQUESTERS-1:GROUPS];

  // --------------------------------------------------------------------------
  // Read port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_grant <= '0;
      rd_bank  <= '0;
      byp_take <= '0;
      byp_src  <= '0;
    end else begin
      for (int s = 0; s < 10; s++) begin
        rd_grant[s] <= op_go[s] & op_use_bank[s];
        rd_bank[s]  <= op_bank_q[s] & {16{op_go[s] & op_use_bank[s]}};
        byp_take[s] <= op_go[s] & (|op_bypass_port[s]);
        byp_src[s]  <= op_bypass_port[s] & {4{op_go[s]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and idle
  // --------------------------------------------------------------------------

  // A read group whose bypass writer does not proceed waits for that writer,
  // so it counts as a chaining stall even where it also lost a bank.
  assign conflict = requested & lost & ~{4'b0000, bypass_lost};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      chain[g] = group_valid_q[g] & (~group_dep_ok[g] | bypass_lost[g]);
    end
    for (int w = 0; w < 4; w++) begin
      chain[GROUPS+w] = context_valid_q[w] & (held_q[w] | accept_q[w]) & ~write_dep_ok[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q       <= '0;
      conflict_q     <= '0;
      chain_q        <= '0;
      event_access   <= '0;
      event_conflict <= '0;
      event_chain    <= '0;
      idle           <= 1'b1;
    end else begin
      access_q       <= bank_en;
      conflict_q     <= conflict;
      chain_q        <= chain;
      event_access   <= ones(access_q);
      event_conflict <= 4'(ones({7'd0, conflict_q}));
      event_chain    <= 4'(ones({7'd0, chain_q}));
      idle           <= queue_empty_next & ~|group_valid_next & ~|context_valid_next;
    end
  end

endmodule
