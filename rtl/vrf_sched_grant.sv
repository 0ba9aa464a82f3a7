// ----------------------------------------------------------------------------
// vrf_sched_grant.sv
// Oldest-first bank grant and group-atomic proceed
// ----------------------------------------------------------------------------

module vrf_sched_grant
  import vrf_sched_pkg::*;
(
  input  logic                                 rst_n,

  // read groups and their operands
  input  logic [GROUPS-1:0]                    group_dep_ok,
  input  logic [GROUPS-1:0][3:0]               group_bypass_port,
  input  logic [9:0]                           op_credit,
  input  logic [9:0]                           op_take,
  input  logic [9:0]                           op_use_bank,
  input  logic [9:0][15:0]                     op_bank,
  input  logic [9:0][6:0]                      op_addr,

  // active write streams
  input  logic [3:0]                           write_dep_ok,
  input  logic [3:0]                           write_held,
  input  logic [3:0]                           write_accept,
  input  logic [3:0][15:0]                     write_bank,
  input  logic [3:0][6:0]                      write_addr,

  // groups 0 to 4, then write ports 0 to 3
  input  logic [REQUESTERS-1:0][REQUESTERS-1:0] older,

  // proceed terms, from which each user forms its own proceed
  output logic [REQUESTERS-1:0]                ready,
  output logic [REQUESTERS-1:0]                requested,
  output logic [REQUESTERS-1:0]                lost,
  output logic [GROUPS-1:0]                    bypass_lost,

  // banks
  output logic [15:0]                          bank_en,
  output logic [15:0]                          bank_we,
  output logic [15:0][6:0]                     bank_addr,
  output logic [15:0][3:0]                     bank_wsel,
  output logic [3:0]                           wport_pop
);

  logic [GROUPS-1:0]                     group_ready;
  logic [3:0]                            write_ready;
  logic [GROUPS-1:0]                     group_go;
  logic [3:0]                            write_go;
  logic [REQUESTERS-1:0][15:0]           want;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] blocking;
  logic [9:0]                            op_go;
  logic [15:0]                           access;
  logic [15:0]                           write_access;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  assign write_ready = write_dep_ok & (write_held | write_accept);

  // A group that takes a bypass is ready only while its writer is. Were it
  // to request its other banks while the writer has no data, it would hold
  // younger streams off them, and a masked pipe's writer waits for one of
  // them (the MASK stream), which deadlocks the lane. The term comes from
  // registers, and it reaches the loop only through the group's ready.
  always_comb begin
    group_ready = group_dep_ok;
    for (int s = 0; s < 10; s++) begin
      group_ready[group_of(s)] = group_ready[group_of(s)] & (op_credit[s] | op_take[s]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_ready[g] = group_ready[g] & ~|(group_bypass_port[g] & ~write_ready);
    end
  end

  assign ready[GROUPS-1:0]          = group_ready;
  assign ready[REQUESTERS-1:GROUPS] = write_ready;

  always_comb begin
    want = '0;
    for (int s = 0; s < 10; s++) begin
      want[group_of(s)] = want[group_of(s)] | (op_bank[s] & {16{op_use_bank[s]}});
    end
    for (int w = 0; w < 4; w++) begin
      want[GROUPS+w] = write_bank[w];
    end
  end

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      requested[k] = ready[k] & (|want[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // A requester loses when an older ready requester shares one of its banks,
  // whether or not that requester proceeds itself.
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      for (int j = 0; j < REQUESTERS; j++) begin
        blocking[k][j] = (j != k) & older[j][k] & (|(want[k] & want[j]));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      lost[k] = |(blocking[k] & ready);
    end
  end

  // writes first, since a bypass needs its writer to proceed
  assign write_go = ready[REQUESTERS-1:GROUPS] & ~lost[REQUESTERS-1:GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bypass_lost[g] = |(group_bypass_port[g] & ~write_go);
    end
  end

  assign group_go = group_ready & ~lost[GROUPS-1:0] & ~bypass_lost;

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      op_go[s] = group_go[group_of(s)] & op_use_bank[s];
    end
  end

  always_comb begin
    access    = '0;
    bank_addr = '0;
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < 10; s++) begin
        access[b]    = access[b] | (op_go[s] & op_bank[s][b]);
        bank_addr[b] = bank_addr[b] | (op_addr[s] & {7{op_go[s] & op_bank[s][b]}});
      end
      for (int w = 0; w < 4; w++) begin
        bank_wsel[b][w] = write_go[w] & write_bank[w][b];
        bank_addr[b]    = bank_addr[b] | (write_addr[w] & {7{bank_wsel[b][w]}});
      end
      write_access[b] = |bank_wsel[b];
    end
  end

  // nothing reaches the banks or the write buffers while in reset
  assign bank_en   = (access | write_access) & {16{rst_n}};
  assign bank_we   = write_access & {16{rst_n}};
  assign wport_pop = write_go & {4{rst_n}};

endmodule
