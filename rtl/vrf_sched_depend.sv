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
  input  logic [9:0]                        op_new,
  input  logic [9:0][4:0]                   op_new_reg,
  input  logic [9:0]                        op_in_range_next,
  input  logic [9:0]                        op_started_next,
  input  logic [9:0]                        op_done_next,

  // read groups
  input  logic [GROUPS-1:0]                 group_go,
  input  logic [GROUPS-1:0]                 group_end,
  input  logic [GROUPS-1:0]                 group_valid_next,

  // write contexts, 0 to 3 active and 4 to 7 pending
  input  logic [CONTEXTS-1:0]               context_valid,
  input  logic [CONTEXTS-1:0][4:0]          context_dst,
  input  logic [CONTEXTS-1:0]               context_new,
  input  logic [4:0]                        new_dst,
  input  logic [3:0][5:0]                   write_element,
  input  logic [3:0]                        write_go,
  input  logic [3:0]                        write_end,
  input  logic [3:0]                        promote,
  input  logic [3:0]                        active_next,

  // chaining terms for the next cycle
  output logic [9:0]                        op_use_bank,
  output logic [9:0][3:0]                   op_bypass_port,
  output logic [GROUPS-1:0]                 group_dep_ok,
  output logic [GROUPS-1:0][3:0]            group_bypass_port,
  output logic [3:0]                        write_dep_ok
);

  // records
  logic [9:0][CONTEXTS-1:0]                 read_record_q;
  logic [9:0][CONTEXTS-1:0]                 read_record_next;
  logic [CONTEXTS-1:0][9:0]                 write_read_record_q;
  logic [CONTEXTS-1:0][9:0]                 write_read_record_next;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]        write_write_record_q;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]        write_write_record_next;

  // active writer w against reader s, in elements
  logic [9:0][3:0][8:0]                     distance;
  logic [9:0][3:0]                          ahead_2;
  logic [9:0][3:0]                          ahead_1;
  logic [9:0][3:0]                          even;
  logic [9:0][3:0]                          behind_1;
  logic [9:0][3:0]                          behind_2;

  // active writer v against active writer w
  logic [3:0][3:0][6:0]                     write_distance;
  logic [3:0][3:0]                          write_ahead_2;
  logic [3:0][3:0]                          write_ahead_1;
  logic [3:0][3:0]                          write_even;

  // load against reader s, in groups of four
  logic [9:0][6:0]                          load_distance;
  logic [9:0]                               load_ahead_2;
  logic [9:0]                               load_ahead_1;
  logic [9:0]                               load_even;

  // reader terms of the next cycle
  logic [9:0]                               zero_next;
  logic [9:0][3:0]                          passed;
  logic [9:0][3:0]                          at_element;
  logic [9:0]                               load_group_passed;
  logic [9:0]                               load_followed;
  logic [9:0]                               load_pass;
  logic [9:0]                               load_bypass;
  logic [9:0][CONTEXTS-1:0]                 fail;
  logic [9:0][3:0]                          candidate;
  logic [9:0]                               bank_ok;
  logic [9:0]                               bypass_ok;
  logic [9:0]                               waiting;
  logic [9:0][3:0]                          bypass_port_next;
  logic [GROUPS-1:0]                        group_dep_ok_next;
  logic [GROUPS-1:0][3:0]                   group_bypass_port_next;

  // writer terms of the next cycle
  logic [3:0][9:0]                          read_passed;
  logic [3:0][3:0]                          write_passed;
  logic [3:0]                               write_dep_ok_next;

  function automatic logic single(input logic [3:0] bits);
    return (bits == 4'b0001) | (bits == 4'b0010) | (bits == 4'b0100) | (bits == 4'b1000);
  endfunction

  // --------------------------------------------------------------------------
  // Distances
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      for (int w = 0; w < 4; w++) begin
        distance[s][w] = {3'b000, write_element[w]} - {op_element[s][7], op_element[s]};
        even[s][w]     = distance[s][w] == 9'd0;
        ahead_1[s][w]  = distance[s][w] == 9'd1;
        behind_1[s][w] = distance[s][w] == 9'h1ff;
        ahead_2[s][w]  = ~distance[s][w][8] & ~even[s][w] & ~ahead_1[s][w];
        behind_2[s][w] = distance[s][w][8] & ~behind_1[s][w];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        write_distance[w][v] = {1'b0, write_element[v]} - {1'b0, write_element[w]};
        write_even[w][v]     = write_distance[w][v] == 7'd0;
        write_ahead_1[w][v]  = write_distance[w][v] == 7'd1;
        write_ahead_2[w][v]  = ~write_distance[w][v][6] & ~write_even[w][v] & ~write_ahead_1[w][v];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      load_distance[s] = {3'b000, write_element[3][5:2]} - {op_element[s][7], op_element[s][7:2]};
      load_even[s]     = load_distance[s] == 7'd0;
      load_ahead_1[s]  = load_distance[s] == 7'd1;
      load_ahead_2[s]  = ~load_distance[s][6] & ~load_even[s] & ~load_ahead_1[s];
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

  // Each term is registered for the next cycle. It combines the distance of
  // this cycle with whether each of the two streams proceeds now.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      zero_next[s] = ((op_element[s] == 8'h00) & ~group_go[group_of(s)])
                     | ((op_element[s] == 8'hff) & group_go[group_of(s)]);
      for (int w = 0; w < 4; w++) begin
        if (op_new[s]) begin
          passed[s][w]     = ~promote[w] & ((write_element[w] != 6'd0) | write_go[w]);
          at_element[s][w] = promote[w] | ~((write_element[w] != 6'd0) | write_go[w]);
        end else begin
          passed[s][w]     = ~promote[w]
                             & (ahead_2[s][w]
                                | (ahead_1[s][w] & ~(group_go[group_of(s)] & ~write_go[w]))
                                | (even[s][w] & write_go[w] & ~group_go[group_of(s)]));
          at_element[s][w] = promote[w]
                             ? zero_next[s]
                             : (even[s][w] & ~(write_go[w] ^ group_go[group_of(s)]))
                               | (ahead_1[s][w] & group_go[group_of(s)] & ~write_go[w]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load chaining
  // --------------------------------------------------------------------------

  // The load is followed when no younger recorded writer has recorded it.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      load_followed[s] = 1'b1;
      for (int y = 0; y < CONTEXTS; y++) begin
        if (y != 3) begin
          load_followed[s] = load_followed[s] & ~(read_record_next[s][y] & write_write_record_next[y][3]);
        end
      end
      if (op_new[s]) begin
        load_group_passed[s] = ~promote[3]
                               & ((|write_element[3][5:2]) | ((write_element[3] == 6'd3) & write_go[3]));
      end else begin
        load_group_passed[s] = ~promote[3]
                               & (load_ahead_2[s]
                                  | (load_ahead_1[s] & ~(group_go[group_of(s)] & (op_element[s][1:0] == 2'b11)
                                                         & ~(write_go[3] & (write_element[3][1:0] == 2'b11))))
                                  | (load_even[s] & write_go[3] & (write_element[3][1:0] == 2'b11)
                                     & ~(group_go[group_of(s)] & (op_element[s][1:0] == 2'b11))));
      end
    end
  end

  // A follower of the load port is released by whole groups of four and
  // reads them from the bank, so it never takes the load bypass.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      load_pass[s]   = load_followed[s] ? load_group_passed[s] : passed[s][3];
      load_bypass[s] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reader release
  // --------------------------------------------------------------------------

  // Writers of one register pass each element in command order, so the
  // youngest recorded writer is the one furthest behind. A bank read needs
  // every recorded writer past the element, and the bypass needs exactly one
  // writer short of it, active and at the element, which is then the
  // followed writer.
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      fail[s]             = read_record_next[s] & ~{4'b0000, load_pass[s], passed[s][2:0]};
      candidate[s]        = {load_bypass[s], at_element[s][2:0]};
      bank_ok[s]          = ~|fail[s];
      bypass_ok[s]        = ~|fail[s][7:4] & ~|(fail[s][3:0] & ~candidate[s]) & single(fail[s][3:0]);
      waiting[s]          = op_in_range_next[s] & ~bank_ok[s] & ~bypass_ok[s];
      bypass_port_next[s] = fail[s][3:0] & {4{op_in_range_next[s] & bypass_ok[s]}};
    end
  end

  always_comb begin
    group_dep_ok_next      = group_valid_next;
    group_bypass_port_next = '0;
    for (int s = 0; s < 10; s++) begin
      group_dep_ok_next[group_of(s)]      = group_dep_ok_next[group_of(s)] & ~waiting[s];
      group_bypass_port_next[group_of(s)] = group_bypass_port_next[group_of(s)] | bypass_port_next[s];
    end
  end

  // --------------------------------------------------------------------------
  // Writer release
  // --------------------------------------------------------------------------

  // A stream never gets ahead of an element that a stream it recorded has
  // still to take. The count rule of the passed test is therefore covered by
  // the done flag of a reader and by clearing the record of a writer that
  // ends. A new or promoted context starts at element 0.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 10; s++) begin
        if (context_new[w] | promote[w]) begin
          read_passed[w][s] = op_started_next[s];
        end else begin
          read_passed[w][s] = op_done_next[s]
                              | behind_2[s][w]
                              | (behind_1[s][w] & ~(write_go[w] & ~group_go[group_of(s)]))
                              | (even[s][w] & group_go[group_of(s)] & ~write_go[w]);
        end
      end
      for (int v = 0; v < 4; v++) begin
        if (v == w || promote[v]) begin
          write_passed[w][v] = 1'b0;
        end else if (context_new[w] | promote[w]) begin
          write_passed[w][v] = (write_element[v] != 6'd0) | write_go[v];
        end else begin
          write_passed[w][v] = write_ahead_2[w][v]
                               | (write_ahead_1[w][v] & ~(write_go[w] & ~write_go[v]))
                               | (write_even[w][v] & write_go[v] & ~write_go[w]);
        end
      end
      write_dep_ok_next[w] = active_next[w]
                             & ~|(write_read_record_next[w] & ~read_passed[w])
                             & ~|(write_write_record_next[w][3:0] & ~write_passed[w])
                             & ~|write_write_record_next[w][7:4];
    end
  end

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
      op_use_bank       <= op_in_range_next & bank_ok;
      op_bypass_port    <= bypass_port_next;
      group_dep_ok      <= group_dep_ok_next;
      group_bypass_port <= group_bypass_port_next;
      write_dep_ok      <= write_dep_ok_next;
    end
  end

endmodule
