// ----------------------------------------------------------------------------
// vrf_sched_depend.sv
// Dependency records and chaining terms of the scheduler
// ----------------------------------------------------------------------------

module vrf_sched_depend
  import vrf_sched_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // read operands
  input  logic [9:0]                        op_live,
  input  logic [9:0][4:0]                   op_reg,
  input  logic [9:0][7:0]                   op_element,
  input  logic [9:0]                        op_in_range,
  input  logic [9:0]                        op_done,
  input  logic [9:0]                        op_started,
  input  logic [9:0]                        op_first,
  input  logic [9:0]                        op_last,
  input  logic [9:0]                        op_at_zero,
  input  logic [9:0]                        op_at_minus_one,
  input  logic [9:0]                        op_alloc,
  input  logic [9:0]                        op_new,
  input  logic [9:0][4:0]                   op_new_reg,
  input  logic [9:0]                        op_new_in_range,

  // read groups
  input  logic [GROUPS-1:0]                 group_valid,
  input  logic [GROUPS-1:0]                 group_at_final,
  input  logic [GROUPS-1:0]                 group_alloc,

  // write contexts, 0 to 3 active and 4 to 7 pending
  input  logic [CONTEXTS-1:0]               context_valid,
  input  logic [CONTEXTS-1:0][4:0]          context_dst,
  input  logic [CONTEXTS-1:0]               context_new,
  input  logic [4:0]                        new_dst,
  input  logic [3:0][5:0]                   write_element,
  input  logic [3:0][6:0]                   write_element_after,
  input  logic [3:0][7:0]                   write_element_before,
  input  logic [1:0][6:0]                   load_release,
  input  logic [1:0][7:0]                   load_release_before,
  input  logic [1:0]                        load_take,
  input  logic [3:0]                        write_at_last,
  input  logic [3:0]                        write_started,

  // grant
  input  logic [REQUESTERS-1:0]             ready,
  input  logic [REQUESTERS-1:0]             lost,
  input  logic [GROUPS-1:0]                 bypass_lost,

  // chaining terms for the next cycle
  output logic [9:0]                        op_use_bank,
  output logic [9:0][3:0]                   op_bypass_port,
  output logic [GROUPS-1:0]                 group_dep_ok,
  output logic [GROUPS-1:0][3:0]            group_bypass_port,
  output logic [3:0]                        write_dep_ok
);

  // Each registered term is computed from registers for every outcome of
  // the proceed and dispatch signals that it depends on. Those signals only
  // pick among the results, a write proceed before a little logic and a
  // group proceed or dispatch in front of the register, so the conflict
  // loop ends one or two gates after the grant.
  localparam int HOLD     = 0;
  localparam int ADVANCE  = 1;
  localparam int START    = 2;

  localparam int STAYS    = 0;
  localparam int WRITES   = 1;
  localparam int PROMOTES = 2;
  localparam int STARTS   = 3;

  // late events
  logic [GROUPS-1:0]                        group_go;
  logic [3:0]                               write_go;
  logic [GROUPS-1:0]                        group_end;
  logic [3:0]                               write_end;
  logic [3:0]                               promote;
  logic [3:0]                               last_pending;

  // records
  logic [9:0][CONTEXTS-1:0]                 read_record_q;
  logic [9:0][CONTEXTS-1:0]                 read_record_next;
  logic [CONTEXTS-1:0][9:0]                 write_read_record_q;
  logic [CONTEXTS-1:0][9:0]                 write_read_record_next;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]        write_write_record_q;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]        write_write_record_next;

  // active writer w against reader s
  logic [9:0][3:0]                          ahead;
  logic [9:0][3:0]                          ahead_1;
  logic [9:0][3:0]                          ahead_2;
  logic [9:0][3:0]                          even;
  logic [9:0][3:0]                          behind_1;
  logic [9:0][3:0]                          behind_2;

  // active writer v against active writer w
  logic [3:0][3:0]                          write_ahead_1;
  logic [3:0][3:0]                          write_ahead_2;
  logic [3:0][3:0]                          write_even;

  // reader s against the load's release bound, by the load's proceed
  logic [1:0][9:0]                          released;
  logic [1:0][9:0]                          released_after;

  // reader terms, by outcome and by the proceed of the writer
  logic [9:0][3:0][1:0]                     match;
  logic [1:0][2:0][9:0][2:0]                bypass_by_write;
  logic [1:0][2:0][9:0][2:0]                block_by_write;
  logic [1:0][2:0][9:0]                     load_block;
  logic [1:0][2:0][9:0]                     load_wait;
  logic [1:0][2:0][9:0]                     load_at_element;
  logic [1:0][2:0][9:0]                     load_release_wait;
  logic [1:0][1:0][1:0][9:0][3:0]           load_recorded_by_write;

  // reader terms, by outcome
  logic [2:0][9:0][2:0]                     bypass;
  logic [2:0][9:0][2:0]                     block;
  logic [1:0][1:0][9:0][3:0]                load_recorded;
  logic [1:0][2:0][9:0]                     load_block_by_load;
  logic [1:0][2:0][9:0]                     load_bypass_by_load;
  logic [2:0][9:0]                          load_blocks;
  logic [2:0][9:0]                          load_bypasses;
  logic [2:0][9:0]                          in_range;
  logic [2:0][9:0]                          clear;
  logic [2:0][9:0]                          waiting;
  logic [2:0][9:0]                          use_bank;
  logic [2:0][9:0][3:0]                     bypass_port;
  logic [2:0][GROUPS-1:0]                   group_ok;
  logic [2:0][GROUPS-1:0][3:0]              group_port;

  // writer terms
  logic [1:0][3:0][3:0][GROUPS-1:0]         read_clear_by_group;
  logic [3:0][3:0][GROUPS-1:0]              read_clear;
  logic [1:0][3:0][3:0][CONTEXTS-1:0]       write_clear_by_write;
  logic [3:0][3:0][CONTEXTS-1:0]            write_clear;
  logic [3:0][3:0]                          write_ok;
  logic [3:0]                               write_ok_kept;
  logic [3:0]                               write_ok_written;

  // registered terms of a running group, then after the dispatch
  logic [9:0]                               reader_go;
  logic [9:0]                               reader_alloc;
  logic [9:0][3:0]                          port_go;
  logic [9:0][3:0]                          port_alloc;
  logic [GROUPS-1:0][3:0]                   group_port_go;
  logic [GROUPS-1:0][3:0]                   group_port_alloc;
  logic [9:0]                               use_bank_running;
  logic [9:0][3:0]                          bypass_port_running;
  logic [GROUPS-1:0]                        group_ok_running;
  logic [GROUPS-1:0][3:0]                   group_port_running;
  logic [9:0]                               use_bank_next;
  logic [9:0][3:0]                          bypass_port_next;
  logic [GROUPS-1:0]                        group_ok_next;
  logic [GROUPS-1:0][3:0]                   group_port_next;
  logic [3:0]                               write_ok_running;
  logic [3:0]                               write_ok_next;

  // one of four
  function automatic logic single(input logic [2:0] bits);
    return (bits == 3'b001) | (bits == 3'b010) | (bits == 3'b100);
  endfunction

  // unsigned a above b, without a carry chain
  function automatic logic above(input logic [5:0] a, input logic [5:0] b);
    logic result;
    logic equal;
    result = 1'b0;
    equal  = 1'b1;
    for (int i = 5; i >= 0; i--) begin
      result = result | (equal & a[i] & ~b[i]);
      equal  = equal & (a[i] ~^ b[i]);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Late events
  // --------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      last_pending[w] = write_at_last[w] & context_valid[4+w];
      write_end[w]    = write_go[w] & write_at_last[w];
      promote[w]      = write_go[w] & last_pending[w];
    end
  end

  // own copy of the proceed signals, for the fan-out
  assign group_go  = ready[GROUPS-1:0] & ~lost[GROUPS-1:0] & ~bypass_lost;
  assign write_go  = ready[REQUESTERS-1:GROUPS] & ~lost[REQUESTERS-1:GROUPS];
  assign group_end = group_go & group_at_final;

  // --------------------------------------------------------------------------
  // Distances
  // --------------------------------------------------------------------------

  // Element numbers of readers run from -2 to 65. The writer's neighbours
  // are registers, so that every distance is a comparison.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      for (int w = 0; w < 4; w++) begin
        ahead[s][w]    = op_element[s][7] | (~op_element[s][6] & above(write_element[w], op_element[s][5:0]));
        even[s][w]     = op_element[s] == {2'b00, write_element[w]};
        ahead_1[s][w]  = op_element[s] == write_element_before[w];
        behind_1[s][w] = op_element[s] == {1'b0, write_element_after[w]};
        ahead_2[s][w]  = ahead[s][w] & ~ahead_1[s][w];
        behind_2[s][w] = ~ahead[s][w] & ~even[s][w] & ~behind_1[s][w];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        write_even[w][v]    = write_element[v] == write_element[w];
        write_ahead_1[w][v] = {1'b0, write_element[v]} == write_element_after[w];
        write_ahead_2[w][v] = above(write_element[v], write_element[w]) & ~write_ahead_1[w][v];
      end
    end
  end

  // Reader elements and release bounds are compared as signed numbers, so
  // that the elements -2 and -1 of a delayed operand lie below every bound.
  always_comb begin
    for (int wl = 0; wl < 2; wl++) begin
      for (int s = 0; s < 10; s++) begin
        released[wl][s]       = $signed(op_element[s]) < $signed({1'b0, load_release[wl]});
        released_after[wl][s] = $signed(op_element[s]) < $signed(load_release_before[wl]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // A promoted pending context moves into the active slot with its records,
  // and records of a stream that ends now are cleared.
  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      for (int s = 0; s < 10; s++) begin
        if (context_new[x]) begin
          write_read_record_next[x][s] = op_live[s] & ~group_end[group_of(s)] & (op_reg[s] == new_dst);
        end else if (x < 4) begin
          write_read_record_next[x][s] = (promote[x%4] ? write_read_record_q[(x+4)%CONTEXTS][s] : write_read_record_q[x][s])
                                         & ~group_end[group_of(s)];
        end else begin
          write_read_record_next[x][s] = ~promote[x%4] & write_read_record_q[x][s] & ~group_end[group_of(s)];
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      for (int y = 0; y < CONTEXTS; y++) begin
        if (context_new[x]) begin
          if (y < 4) begin
            write_write_record_next[x][y] = promote[y%4]
                                            ? context_valid[(y+4)%CONTEXTS] & (context_dst[(y+4)%CONTEXTS] == new_dst)
                                            : context_valid[y] & ~write_end[y%4] & (context_dst[y] == new_dst);
          end else begin
            write_write_record_next[x][y] = ~promote[y%4] & context_valid[y] & (context_dst[y] == new_dst);
          end
        end else if (x >= 4 && promote[x%4]) begin
          write_write_record_next[x][y] = 1'b0;
        end else begin
          if (y < 4) begin
            write_write_record_next[x][y] = promote[y%4]
                                            ? write_write_record_q[(x < 4 && promote[x%4]) ? x + 4 : x][(y+4)%CONTEXTS]
                                            : write_write_record_q[(x < 4 && promote[x%4]) ? x + 4 : x][y] & ~write_end[y%4];
          end else begin
            write_write_record_next[x][y] = ~promote[y%4] & write_write_record_q[(x < 4 && promote[x%4]) ? x + 4 : x][y];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (op_new[s]) begin
          read_record_next[s][w]   = promote[w]
                                     ? context_valid[w+4] & (context_dst[w+4] == op_new_reg[s])
                                     : context_valid[w] & ~write_end[w] & (context_dst[w] == op_new_reg[s]);
          read_record_next[s][w+4] = ~promote[w] & context_valid[w+4] & (context_dst[w+4] == op_new_reg[s]);
        end else begin
          read_record_next[s][w]   = promote[w] ? read_record_q[s][w+4] : read_record_q[s][w] & ~write_end[w];
          read_record_next[s][w+4] = ~promote[w] & read_record_q[s][w+4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_record_q       <= '0;
      write_read_record_q <= '0;
    end else begin
      read_record_q       <= read_record_next;
      write_read_record_q <= write_read_record_next;
    end
  end

  // no context records itself, and an active context never waits for the
  // pending one of its own port
  for (genvar x = 0; x < CONTEXTS; x++) begin : g_write_write
    for (genvar y = 0; y < CONTEXTS; y++) begin : g_record
      if (x != y && !(x < 4 && y == x + 4)) begin : g_flop
        logic record_q;
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            record_q <= 1'b0;
          end else begin
            record_q <= write_write_record_next[x][y];
          end
        end
        assign write_write_record_q[x][y] = record_q;
      end else begin : g_none
        assign write_write_record_q[x][y] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reader terms
  // --------------------------------------------------------------------------

  // A record can only name a valid context, and an idle group holds no
  // records, so a new context is never recorded by an older reader and a
  // new reader never records the context that starts with it. Writer w
  // blocks a reader that it has not passed, unless w is active, at the
  // element and the only such writer, in which case the reader takes the
  // bypass. The first index is the proceed of w.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      for (int w = 0; w < 4; w++) begin
        match[s][w][0] = context_valid[w] & (context_dst[w] == op_new_reg[s]);
        match[s][w][1] = context_valid[w+4] & (context_dst[w+4] == op_new_reg[s]);
      end
      for (int wg = 0; wg < 2; wg++) begin
        for (int w = 0; w < 4; w++) begin
          logic [2:0] passed;
          logic [2:0] at_element;
          logic [2:0] active;
          logic [2:0] pending;
          logic       moves;
          moves = (wg != 0) & last_pending[w];
          passed[HOLD]         = ~moves & (ahead[s][w] | (even[s][w] & (wg != 0)));
          passed[ADVANCE]      = ~moves & (ahead_2[s][w] | (ahead_1[s][w] & (wg != 0)));
          passed[START]        = ~moves & (write_started[w] | (wg != 0));
          at_element[HOLD]     = moves ? op_at_zero[s] : even[s][w] & (wg == 0);
          at_element[ADVANCE]  = moves ? op_at_minus_one[s] : (even[s][w] & (wg != 0)) | (ahead_1[s][w] & (wg == 0));
          at_element[START]    = moves | ~(write_started[w] | (wg != 0));
          active[HOLD]         = ((wg != 0) & write_at_last[w]) ? context_valid[w+4] & read_record_q[s][w+4]
                                                                : read_record_q[s][w];
          active[ADVANCE]      = active[HOLD];
          active[START]        = ((wg != 0) & write_at_last[w]) ? match[s][w][1] : match[s][w][0];
          pending[HOLD]        = ~moves & read_record_q[s][w+4];
          pending[ADVANCE]     = pending[HOLD];
          pending[START]       = ~moves & match[s][w][1];
          for (int o = 0; o < 3; o++) begin
            if (w < 3) begin
              bypass_by_write[wg][o][s][w] = active[o] & ~passed[o] & at_element[o];
              block_by_write[wg][o][s][w]  = (active[o] & ~passed[o] & ~at_element[o]) | pending[o];
            end else begin
              load_block[wg][o][s]      = pending[o];
              load_wait[wg][o][s]       = active[o] & ~passed[o];
              load_at_element[wg][o][s] = at_element[o];
            end
          end
        end
      end
    end
  end

  // A follower of the load port is released below the load's release bound,
  // which the load release unit keeps by the load's rule.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      for (int wg = 0; wg < 2; wg++) begin
        logic [2:0] passed;
        logic [2:0] active;
        logic       moves;
        moves = (wg != 0) & last_pending[3];
        passed[HOLD]    = ~moves & released[wg][s];
        passed[ADVANCE] = ~moves & released_after[wg][s];
        passed[START]   = ~moves & (|load_release[wg]);
        active[HOLD]    = ((wg != 0) & write_at_last[3]) ? context_valid[7] & read_record_q[s][7] : read_record_q[s][3];
        active[ADVANCE] = active[HOLD];
        active[START]   = ((wg != 0) & write_at_last[3]) ? match[s][3][1] : match[s][3][0];
        for (int o = 0; o < 3; o++) begin
          load_release_wait[wg][o][s] = active[o] & ~passed[o];
        end
      end
    end
  end

  // The load is followed when no younger writer that the reader recorded
  // has recorded the load. Port y's two contexts are taken together, by
  // the proceed of the load (index wl) and of port y (index wy).
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int wl = 0; wl < 2; wl++) begin
        for (int wy = 0; wy < 2; wy++) begin
          for (int s = 0; s < 10; s++) begin
            for (int y = 0; y < 4; y++) begin
              logic       active_now;
              logic       pending_now;
              logic       load_end;
              logic       load_moves;
              logic       row_end;
              logic       row_moves;
              logic [1:0] row;
              active_now  = (r == 0) ? read_record_q[s][y] : match[s][y][0];
              pending_now = (r == 0) ? read_record_q[s][y+4] : match[s][y][1];
              load_end    = (wl != 0) & write_at_last[3];
              load_moves  = (wl != 0) & last_pending[3];
              row_end     = (wy != 0) & write_at_last[y];
              row_moves   = (wy != 0) & last_pending[y];
              row[0]      = load_moves ? write_write_record_q[row_moves ? y + 4 : y][7]
                                       : write_write_record_q[row_moves ? y + 4 : y][3] & ~load_end;
              row[1]      = load_moves ? write_write_record_q[y+4][7] : write_write_record_q[y+4][3] & ~load_end;
              if (y == 3) begin
                load_recorded_by_write[r][wl][wy][s][y] = ~load_moves & pending_now & write_write_record_q[7][3]
                                                          & ~load_end;
              end else begin
                load_recorded_by_write[r][wl][wy][s][y] = ((row_moves ? pending_now : active_now & ~row_end) & row[0])
                                                          | (~row_moves & pending_now & row[1]);
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write proceed picks
  // --------------------------------------------------------------------------

  for (genvar o = 0; o < 3; o++) begin : g_write_pick
    vrf_sched_pick #(.WIDTH(30)) u_bypass (
      .select     ({10{write_go[2:0]}}),
      .when_set   (bypass_by_write[1][o]),
      .when_clear (bypass_by_write[0][o]),
      .picked     (bypass[o])
    );

    vrf_sched_pick #(.WIDTH(30)) u_block (
      .select     ({10{write_go[2:0]}}),
      .when_set   (block_by_write[1][o]),
      .when_clear (block_by_write[0][o]),
      .picked     (block[o])
    );

    vrf_sched_pick #(.WIDTH(10)) u_load_block (
      .select     ({10{write_go[3]}}),
      .when_set   (load_block_by_load[1][o]),
      .when_clear (load_block_by_load[0][o]),
      .picked     (load_blocks[o])
    );

    vrf_sched_pick #(.WIDTH(10)) u_load_bypass (
      .select     ({10{write_go[3]}}),
      .when_set   (load_bypass_by_load[1][o]),
      .when_clear (load_bypass_by_load[0][o]),
      .picked     (load_bypasses[o])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_load_pick
    for (genvar wl = 0; wl < 2; wl++) begin : g_load
      vrf_sched_pick #(.WIDTH(40)) u_recorded (
        .select     ({10{write_go}}),
        .when_set   (load_recorded_by_write[r][wl][1]),
        .when_clear (load_recorded_by_write[r][wl][0]),
        .picked     (load_recorded[r][wl])
      );
    end
  end

  // The load's term waits for the proceed of every port, so it is taken
  // for both outcomes of the load and picked last. The release bound binds
  // only a reader that follows the load. A reader that follows a younger
  // writer waits for that writer, which itself waits for each load element.
  always_comb begin
    for (int wl = 0; wl < 2; wl++) begin
      for (int o = 0; o < 3; o++) begin
        for (int s = 0; s < 10; s++) begin
          logic followed;
          logic taken;
          followed = ~|load_recorded[(o == START) ? 1 : 0][wl][s];
          taken    = load_at_element[wl][o][s] & load_take[wl];
          load_block_by_load[wl][o][s]  = load_block[wl][o][s]
                                          | (followed ? load_release_wait[wl][o][s] & ~taken : load_wait[wl][o][s]);
          load_bypass_by_load[wl][o][s] = followed & load_wait[wl][o][s] & taken;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reader release for each outcome
  // --------------------------------------------------------------------------

  // Writers of one register pass each element in command order, so the
  // youngest recorded writer is the one furthest behind. A bank read needs
  // every recorded writer past the element, and the bypass needs exactly one
  // writer short of it, active and at the element, which is then the
  // followed writer.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      in_range[HOLD][s]    = op_in_range[s];
      in_range[ADVANCE][s] = op_first[s] | (op_in_range[s] & ~op_last[s]);
      in_range[START][s]   = op_new_in_range[s];
      for (int o = 0; o < 3; o++) begin
        clear[o][s]       = ~|block[o][s] & ~load_blocks[o][s];
        waiting[o][s]     = in_range[o][s] & ~(clear[o][s] & (~|bypass[o][s] | single(bypass[o][s])));
        use_bank[o][s]    = in_range[o][s] & clear[o][s] & ~|bypass[o][s] & ~load_bypasses[o][s];
        bypass_port[o][s] = {load_bypasses[o][s], bypass[o][s] & {3{single(bypass[o][s])}}}
                            & {4{in_range[o][s] & clear[o][s]}};
      end
    end
  end

  always_comb begin
    group_ok[HOLD]    = group_valid;
    group_ok[ADVANCE] = group_valid & ~group_at_final;
    group_ok[START]   = '1;
    group_port        = '0;
    for (int o = 0; o < 3; o++) begin
      for (int s = 0; s < 10; s++) begin
        group_ok[o][group_of(s)]   = group_ok[o][group_of(s)] & ~waiting[o][s];
        group_port[o][group_of(s)] = group_port[o][group_of(s)] | bypass_port[o][s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writer terms for each outcome
  // --------------------------------------------------------------------------

  // A stream never gets ahead of an element that a stream it recorded has
  // still to take. The count rule of the passed test is therefore covered by
  // the done flag of a reader and by clearing the record of a writer that
  // ends. A new or promoted context starts at element 0. Reader terms are
  // taken for both outcomes of the reader's group (first index), and writer
  // terms for both outcomes of the other writer.
  always_comb begin
    read_clear_by_group = '1;
    for (int gg = 0; gg < 2; gg++) begin
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 10; s++) begin
          logic       started;
          logic       done;
          logic       record_end;
          logic [3:0] record;
          logic [3:0] passed;
          record_end       = (gg != 0) & group_at_final[group_of(s)];
          started          = (gg != 0) ? op_in_range[s] | op_done[s] : op_started[s];
          done             = (gg != 0) ? op_done[s] | (op_in_range[s] & op_last[s]) : op_done[s];
          record[STAYS]    = write_read_record_q[w][s] & ~record_end;
          record[WRITES]   = record[STAYS];
          record[PROMOTES] = write_read_record_q[w+4][s] & ~record_end;
          record[STARTS]   = op_live[s] & ~record_end & (op_reg[s] == new_dst);
          passed[STAYS]    = done | behind_2[s][w] | behind_1[s][w] | (even[s][w] & (gg != 0));
          passed[WRITES]   = done | behind_2[s][w] | (behind_1[s][w] & (gg != 0));
          passed[PROMOTES] = started;
          passed[STARTS]   = started;
          for (int o = 0; o < 4; o++) begin
            read_clear_by_group[gg][o][w][group_of(s)] = read_clear_by_group[gg][o][w][group_of(s)]
                                                          & (~record[o] | passed[o]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int wg = 0; wg < 2; wg++) begin
      for (int w = 0; w < 4; w++) begin
        for (int y = 0; y < CONTEXTS; y++) begin
          logic       y_end;
          logic       y_moves;
          logic [3:0] record;
          logic [3:0] passed;
          y_end   = (wg != 0) & write_at_last[y%4];
          y_moves = (wg != 0) & last_pending[y%4];
          if (y == w || y == w + 4) begin
            record = '0;
          end else if (y < 4) begin
            record[STAYS]    = y_moves ? write_write_record_q[w][y+4] : write_write_record_q[w][y] & ~y_end;
            record[WRITES]   = record[STAYS];
            record[PROMOTES] = y_moves ? write_write_record_q[w+4][y+4] : write_write_record_q[w+4][y] & ~y_end;
            record[STARTS]   = y_moves ? context_valid[y+4] & (context_dst[y+4] == new_dst)
                                       : context_valid[y] & ~y_end & (context_dst[y] == new_dst);
          end else begin
            record[STAYS]    = ~y_moves & write_write_record_q[w][y];
            record[WRITES]   = record[STAYS];
            record[PROMOTES] = ~y_moves & write_write_record_q[w+4][y];
            record[STARTS]   = ~y_moves & context_valid[y] & (context_dst[y] == new_dst);
          end
          if (y >= 4) begin
            passed = '0;
          end else begin
            passed[STAYS]    = ~y_moves & (write_ahead_2[w][y] | write_ahead_1[w][y] | (write_even[w][y] & (wg != 0)));
            passed[WRITES]   = ~y_moves & (write_ahead_2[w][y] | (write_ahead_1[w][y] & (wg != 0)));
            passed[PROMOTES] = ~y_moves & (write_started[y] | (wg != 0));
            passed[STARTS]   = passed[PROMOTES];
          end
          for (int o = 0; o < 4; o++) begin
            write_clear_by_write[wg][o][w][y] = ~record[o] | passed[o];
          end
        end
      end
    end
  end

  for (genvar o = 0; o < 4; o++) begin : g_writer_pick
    vrf_sched_pick #(.WIDTH(32)) u_write_clear (
      .select     ({4{write_go, write_go}}),
      .when_set   (write_clear_by_write[1][o]),
      .when_clear (write_clear_by_write[0][o]),
      .picked     (write_clear[o])
    );

    vrf_sched_pick #(.WIDTH(20)) u_read_clear (
      .select     ({4{group_go}}),
      .when_set   (read_clear_by_group[1][o]),
      .when_clear (read_clear_by_group[0][o]),
      .picked     (read_clear[o])
    );
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int w = 0; w < 4; w++) begin
        write_ok[o][w] = &read_clear[o][w] & &write_clear[o][w];
      end
    end
    for (int w = 0; w < 4; w++) begin
      write_ok_kept[w]    = context_valid[w] & write_ok[STAYS][w];
      write_ok_written[w] = write_at_last[w] ? context_valid[w+4] & write_ok[PROMOTES][w]
                                             : context_valid[w] & write_ok[WRITES][w];
    end
  end

  // --------------------------------------------------------------------------
  // Group proceed and dispatch picks
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      reader_go[s]       = group_go[group_of(s)];
      reader_alloc[s]    = op_alloc[s];
      port_go[s]         = {4{group_go[group_of(s)]}};
      port_alloc[s]      = {4{op_alloc[s]}};
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_port_go[g]    = {4{group_go[g]}};
      group_port_alloc[g] = {4{group_alloc[g]}};
    end
  end

  vrf_sched_pick #(.WIDTH(50)) u_reader_go (
    .select     ({port_go, reader_go}),
    .when_set   ({bypass_port[ADVANCE], use_bank[ADVANCE]}),
    .when_clear ({bypass_port[HOLD], use_bank[HOLD]}),
    .picked     ({bypass_port_running, use_bank_running})
  );

  vrf_sched_pick #(.WIDTH(50)) u_reader_start (
    .select     ({port_alloc, reader_alloc}),
    .when_set   ({bypass_port[START], use_bank[START]}),
    .when_clear ({bypass_port_running, use_bank_running}),
    .picked     ({bypass_port_next, use_bank_next})
  );

  vrf_sched_pick #(.WIDTH(25)) u_group_go (
    .select     ({group_port_go, group_go}),
    .when_set   ({group_port[ADVANCE], group_ok[ADVANCE]}),
    .when_clear ({group_port[HOLD], group_ok[HOLD]}),
    .picked     ({group_port_running, group_ok_running})
  );

  vrf_sched_pick #(.WIDTH(25)) u_group_start (
    .select     ({group_port_alloc, group_alloc}),
    .when_set   ({group_port[START], group_ok[START]}),
    .when_clear ({group_port_running, group_ok_running}),
    .picked     ({group_port_next, group_ok_next})
  );

  vrf_sched_pick #(.WIDTH(4)) u_write_go (
    .select     (write_go),
    .when_set   (write_ok_written),
    .when_clear (write_ok_kept),
    .picked     (write_ok_running)
  );

  vrf_sched_pick #(.WIDTH(4)) u_write_start (
    .select     (context_new[3:0]),
    .when_set   (write_ok[STARTS]),
    .when_clear (write_ok_running),
    .picked     (write_ok_next)
  );

  // --------------------------------------------------------------------------
  // Registered terms
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_use_bank       <= '0;
      op_bypass_port    <= '0;
      group_dep_ok      <= '0;
      group_bypass_port <= '0;
      write_dep_ok      <= '0;
    end else begin
      op_use_bank       <= use_bank_next;
      op_bypass_port    <= bypass_port_next;
      group_dep_ok      <= group_ok_next;
      group_bypass_port <= group_port_next;
      write_dep_ok      <= write_ok_next;
    end
  end

endmodule
