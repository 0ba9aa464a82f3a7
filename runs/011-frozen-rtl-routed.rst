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
Sign-off         +87.6      +35.5      +292.1     +10.5      --
===============  =========  =========  =========  =========  ============

The router ended with no violation, and all 20 chains of the routed netlist
shifted a random pattern through at their full length.

A whole sign-off run of this database has not been made. The sign-off
command's checks of slack and electrical rules were run alone on it
(``--only slack,electrical,clocks,routing,drc``, output ``build/so_frozen``),
and both passed every item but the stale pending row of their own name, which
the open items have since dropped. The slack of the sign-off row above comes
from that run, with extracted parasitics at each corner. Its checks of the
clocks, routing and DRC had not ended when this record was written, so they
are not reported here.
