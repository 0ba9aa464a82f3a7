..
   ----------------------------------------------------------------------------
   011-frozen-rtl-routed.rst
   Frozen RTL routed with scan chains grouped by clock gate
   ----------------------------------------------------------------------------

===================================================
011 Frozen RTL routed, chains grouped by clock gate
===================================================

1 Failure
=========

The flow of run 010 (commit 728a54b) was run on the frozen RTL of commit
69e5332. The floorplan check after the clock tree failed, so ``make route``
stopped there.

.. code-block:: text

   FAIL  utilization 47.1% (cells with taps 7505 um2, macros 5778 um2,
         core less keep-out 28186 um2)

The tree stage had inserted 1,357 hold buffers. In run 010, 1,515 of the
3,851 chain links between flops behind two different clock gates needed
hold buffers, against 72 of the 4,544 links behind one gate, since the
scan input of a flop behind a later gate sees the previous flop's QN
almost at once.

2 Fix
=====

The stitching now takes the flops behind one clock gate together within
each half strip, gate after gate in the order of their mean height, and
keeps the location order inside each gate (commit 8d15885). The figures
before and after, on the same RTL, are listed below.

==========================================  =============  =============
Figure                                      Before         After
==========================================  =============  =============
Hold buffers after the tree                 1,357          870
Utilization after the tree                  47.1% (fail)   47.0%
Setup, slow corner, after the tree (ps)     +29.8          +8.3
Hold, fast corner, after the tree (ps)      +8.9           +5.6
Hold buffers after global route             --             1,569
Global route overflow (tracks)              --             0
==========================================  =============  =============

The chains hold 450 flops each but the last core chain (447) and the ring
chain (98), because the frozen RTL has 8,547 core flops against 8,433 in
run 010. That leaves three flops of room under the plan's 450 a chain and
53 a chain under the limit of 500.

3 Routing and sign-off
======================

The flow of commit 8d15885 took the frozen RTL to GDS (``make final scan``,
4 threads, build folder ``build/flow_ci``). The slack of each stage is
listed below.

===============  =========  =========  =========  =========  ============
Stage            Setup SS   Hold SS    Setup FF   Hold FF    Hold buffers
                 (ps)       (ps)       (ps)       (ps)
===============  =========  =========  =========  =========  ============
Clock tree       +8.3       +23.1      +245.6     +5.6       870
Global route     +25.2      +33.5      +251.7     +9.9       1,569
Detailed route   +43.9      +30.5      +268.1     +9.1       1,569
Sign-off         +37.1      +31.6      +267.6     +9.3       --
===============  =========  =========  =========  =========  ============

The router ended with no violation, and all 20 chains of the routed netlist
shifted a random pattern through at their full length.

The database was then signed off whole from commit 4e8844d with
``signoff run signoff/vrf_lane.toml -D build=build/flow_ci --record``
(output ``build/signoff_frozen_full``, 45 minutes). It ended as below.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        42 of 42 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  routing      5 of 5 items passed, 734 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  clocks       16 of 16 items passed, 2702 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vrf_lane-base: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst paths and the farthest port register are listed below.

.. code-block:: text

   slack setup/func/SS pass 0.037097 ns (at least 0), seq_cmd_pipe[1] to
         u_scheduler.u_queue.entry_q[59]$_SDFFE_PP0P_/D
   slack hold/func/FF pass 0.009307 ns (at least 0), ring_in_node[5] to
         u_ring_node.ring_out_node[5]$_DFF_P_/D
   clocks port_skew/func/SS/core_clk pass 0.045777 ns (at most 0.0588),
         gen_bank[7].u_bank.write_data_q[28]$_DFF_P_/CLK at 0.3734, mean 0.3276

The figures of the run are listed below.

=====================================  ===================
Figure                                 Value
=====================================  ===================
Setup slack, SS (ps)                   +37.1
Hold slack, FF (ps)                    +9.3 (both modes)
DRC markers beyond a stock block's     0 (31,767 stock)
Router violations                      0
Static IR drop                         1.45% (10.2 mV)
Power, of which the SRAMs (mW)         95.0, 86.9 (estimates)
Port register skew, SS, TT, FF (ps)    45.8, 29.8, 20.6
Clock skew, clock slew (ps)            70.0, 34.3
Utilization (cells, taps and SRAMs)    45.8%
Placed cells                           47,370
Wire length, vias                      568,838 um, 640,612
Mutants caught, lines and branches     100%, 100%, 100%
=====================================  ===================

The worst setup path starts at the west command port, whose input delay
counts from the mean clock arrival, and the worst register to register
path has +87.6 ps. The sign-off command passes the port register skew
against its own bar for ASAP7 (58.8 ps), but the plan's 30 ps is missed at
the slow corner on the bank write-data registers, which sit behind the two
delay buffers of run 008. That target stays an open item of the project.
The run's figures were written to ``runs/signoff.csv`` by ``--record``.

4 Not checked
=============

The SRAM views are typical only, so every SRAM path, the power and the drop
are estimates. No ECO ran on the routed database. The hold margin of 9.3 ps
at the fast corner is all that the later ECOs have.
