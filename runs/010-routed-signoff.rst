..
   ----------------------------------------------------------------------------
   010-routed-signoff.rst
   Scan stitching, routing to GDS and the first whole sign-off
   ----------------------------------------------------------------------------

=============================================
010 Scan chains, routing and whole sign-off
=============================================

1 Run
=====

The RTL of commit 7fa2ddb (SKEW_DEPTH 6) was taken from synthesis to GDS
with the flow of commit 728a54b (``make final``, then ``make scan``, 8
threads, build folder ``build/flow_route3``) and signed off whole with
``signoff run signoff/vrf_lane.toml -D build=build/flow_route3 --record``
(output ``build/signoff_final``). A first whole run had signed off a trial
build of the same RTL (``build/flow_route``), made before the stitching
script reached its committed form. The RTL frozen later at 69e5332 was not
used here. The flow took 3 minutes 54 seconds from synthesis to GDS, of
which detailed routing took 14 seconds. Each sign-off took about 65
minutes, most of it in the audit of the constraints and exceptions, which
reads every path one at a time.

.. image:: 010-routed.png
   :width: 100%

2 Scan chains
=============

The chains are stitched by location once global placement has placed the
cells. The core flops fill 19 strips from west to east, and each chain
climbs north through the west half of its strip and returns south through
the east half to the scan pins. The 98 ring flops form the chain on
``scan_in[19]``. The second stage of each synchronizer follows its first
stage. The chains of the routed netlist are listed below.

=============  ======  ===========  ============================
Chains         Domain  Flops        Shift of the routed netlist
=============  ======  ===========  ============================
0 to 17        core    444 or 445   pattern out after its length
18             core    429          pattern out after its length
19             ring    98           pattern out after its length
=============  ======  ===========  ============================

The 8,536 scan flops all lie on a chain, and the six reset synchronizer
flops lie on none. ``scripts/scan_shift.sh`` shifted 1,024 random bits
through every chain of the routed netlist in Verilator and found each
pattern at ``scan_out`` after exactly the chain's length, inverted where the
length is odd. Two inputs were seen to fail, as below.

.. code-block:: text

   stitched copy with the scan inputs of flops 100 and 300 of chain 5 swapped:
   FAIL chain  5: 445 flops expected, pattern out inverted after 245 cycles
   19 passed, 1 failed

   stitching that left scan_out[0] to scan_out[18] without a net:
   FAIL  20 scan chains from scan_in to scan_out, at most 450 flops
         (longest 445: {chain 0 breaks after 445 flops (0 loads)} ...)
   1 passed, 19 failed

The second input is an early stitching script whose port connection went
wrong. Both the floorplan check and the shift simulation failed on it.

Of the 3,236 hold buffers of the routed design, 2,137 drive scan inputs
alone, since the shift path from one flop's QN to the next flop's SI is
only a wire. The scan inputs are repaired in the functional mode too,
because the flop checks hold on SI whatever ``scan_en`` holds.

3 Global route
==============

With the platform's settings global routing left 153 tracks of overflow
after repair, on M6 over the two middle pair columns and on M4 and M2 in
the gap between the SRAM rows. The read crossbar had gathered in the gap
between the middle columns, so the read data of the outer columns crossed
the bank band sideways, where the SRAMs leave M5 to M7 free. Every edge
over capacity still had free tracks below the platform's reserve of a
quarter. The tries are listed below with the overflow of the first route
and after the repair.

=========================================  ==========  ===========  ================
Change                                     Overflow    Wire (um)    Kept
=========================================  ==========  ===========  ================
Platform settings, reserve 25%             248, 153    649,252      --
Crossbar held in the datapath band         1,045, 471  878,198      no
Reserve 10% on M5-M7, 15% on M4            1, 1        643,249      yes, then 10%
Reserve 10% on M4-M7                       2, 2        642,616      yes
Row gap at half density                    1, 1        652,910      yes
Placement density 0.56 instead of 0.62     1, 1        656,416      no
Read crossbar padded by one site           0, 0        652,705      yes
=========================================  ==========  ===========  ================

Holding the crossbar in the datapath band lengthened the wires by a third
and overflowed the control band, so it was dropped. The smaller reserve
above M3 removed the overflow over the SRAMs. The last tracks sat in the
gap between the SRAM rows and just above the bank band, where the crossbar
cells took M2 for their pins, and the row gap density and the crossbar
padding cleared them. The derivation is given in the floorplan sizes
document, section 7.

4 Timing
========

The slack of each stage is listed below at both corners. Global route uses
the router's estimates, and detailed route the extracted wires.

===============  =========  =========  =========  =========  ============
Stage            Setup SS   Hold SS    Setup FF   Hold FF    Hold buffers
                 (ps)       (ps)       (ps)       (ps)
===============  =========  =========  =========  =========  ============
Clock tree       +31.3      +23.7      +252.3     +7.4       1,943
Global route     +54.3      +28.2      +285.4     +7.8       3,236
Detailed route   +81.9      +20.3      +281.5     +7.9       3,236
Sign-off         +72.2      +19.8      +282.2     +8.2       --
===============  =========  =========  =========  =========  ============

The router ended with no violation, global routing with no overflow, and
the SRAM clock led its bank registers by 59.7 ps at the fast corner after
the tree.

5 Sign-off
==========

The whole run on the build of commit 728a54b ended as below. Every check
passed but the mutant score, which belongs to the testbench of 7fa2ddb, and
the antenna check, which has nothing to judge because the kit has no
antenna rules. Its open items were those of the first run, brought up to
date as described below.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  slack        42 of 42 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  routing      5 of 5 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1152 s
   OPEN  mutants      1 of 2 items passed, 1207 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  clocks       16 of 16 items passed, 3989 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vrf_lane-base (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run on the trial build ended SIGNOFF FAIL, on the items below.

.. code-block:: text

   FAIL  placement    4 of 5 items passed
         fail pending/*: nothing fails under the pending row vrf_lane:placement: remove the row
   OPEN  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": seq_cmd_count[6]
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  record       0 of 1 items passed
         error run: runs/signoff.csv has no row for vrf_lane-base

Eighteen checks (antenna, placement, grid, macros, equiv, crossings, lvs,
parasitics, electrical, slack, corners, gatesim, rtl, routing, power, drc,
ir and clocks) failed only on the pending row of their own name, because the
rows still said that nothing was routed. The figures of both runs are
listed below.

=====================================  ===============  ===============
Figure                                 Trial build      Commit 728a54b
=====================================  ===============  ===============
Setup slack, SS (ps)                   +41.9            +72.2
Hold slack, FF (ps)                    +3.5             +8.2
Utilization                            45.0%            44.9%
Placed cells                           45,858           45,958
Power, workload (mW)                   94.6             94.5
Static IR drop                         0.96% (6.8 mV)   0.89% (6.2 mV)
Clock skew (ps)                        68.9             72.1
Port register skew, SS (ps)            41.5             48.2
DRC and router violations              0                0
=====================================  ===============  ===============

The count's top bit is now allowed with a reason, the testbench now catches
30 of 30 mutants, and the stale rows have left the open items. The
registers farthest from the mean arrival are bank registers
(``gen_bank[7]`` write data in the second run), which sit behind the two
delay buffers of run 008. The port register skew passes the sign-off
command's bar for ASAP7 (58.8 ps) but exceeds the plan's 30 ps, so it stays
an open item of the project. The ``--record`` run wrote its figures to a
copy of ``runs/signoff.csv`` at 7fa2ddb, which was not committed, since
the file holds the testbench figures of the frozen RTL.

6 Not checked
=============

The sign-off ran on the RTL of 7fa2ddb and its testbench, not on the RTL
frozen at 69e5332, which run 011 takes. The SRAM views are typical only,
so every SRAM path, the power and the drop are estimates. No ECO ran on
the routed database, because the sign-off found nothing to repair in the
layout. A hold repair on the routed database with extracted wires was
tried once on a copy and dropped, since it added about 1,000 buffers for
2.6 ps of hold at the fast corner.
