// ----------------------------------------------------------------------------
// vrf_sched_pkg.sv
// Stream indices and helpers of the scheduler
// ----------------------------------------------------------------------------

package vrf_sched_pkg;

  // stream counts
  localparam int GROUPS     = 5;
  localparam int CONTEXTS   = 8;
  localparam int REQUESTERS = 9;
  localparam int AGES       = 13;

  // read group of a read port
  function automatic int group_of(input int port);
    return (port < 3) ? 0 : (port < 6) ? 1 : (port < 8) ? 2 : (port == 8) ? 3 : 4;
  endfunction

  // operand position (a, b, c) of a read port
  function automatic int position_of(input int port);
    return (port < 6) ? port % 3 : (port == 7) ? 1 : 0;
  endfunction

  // one-hot bank
  function automatic logic [15:0] decode(input logic [3:0] bank);
    return 16'd1 << bank;
  endfunction

  // bank of the next element
  function automatic logic [15:0] rotate(input logic [15:0] banks);
    return {banks[14:0], banks[15]};
  endfunction

endpackage
