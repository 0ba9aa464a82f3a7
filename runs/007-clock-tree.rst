..
   ----------------------------------------------------------------------------
   007-clock-tree.rst
   Clock trees, early SRAM branch and repair at both corners
   ----------------------------------------------------------------------------

==================================================
007 Clock trees, SRAM branch and two-corner repair
==================================================

1 Run
=====

The RTL of commit d6895fc (SKEW_DEPTH 6) was taken through the clock tree
stage of commit 1601051 with ``make cts``, from a clean build folder after
``make ci-flow``. The stage builds the ``core_clk`` and ``ring_clk`` trees
with the SRAM clock pins taken off, hangs the SRAMs on a branch of their own
from a tap at the clock port, puts one buffer in front of every bank
register, reads the constraints again with the tree built and repairs setup
and hold with the slow and fast corners loaded. The figures below come from
the stage's log and from ``flow/report_cts.tcl``, which times each corner in
a session of its own with placement parasitics. The picture shows the
design after the stage.

.. image:: 007-clock-tree.png
   :width: 100%

2 Trees
=======

The trees as built are listed below, at the slow corner, by the tree
builder's own estimate without derates.

===========  =====  =======  ==============  =========  ============
Tree         Sinks  Buffers  Latency (ps)    Skew (ps)  Slew at sink
===========  =====  =======  ==============  =========  ============
core_clk     8,440  628      321.5 to 351.9  30.4       51.1 ps
ring_clk     102    9        131.7 to 138.7  7.0        22.9 ps
SRAM branch  16     13       115.9 to 118.3  2.4        43.6 ps
===========  =====  =======  ==============  =========  ============

The first try hung the SRAMs on a hand-built branch of one buffer a pair
column. A single buffer drove four SRAM clock pins of 25 fF each over up to
25 um, which took 49 ps at the fast corner, and the SRAMs clocked only 18 ps
ahead. A tree built by the tree builder on the branch alone, with two sinks
a cluster, reached the pins in 116 ps at the slow corner. That left the
SRAMs 50.2 ps ahead at the fast corner, with no margin, so one buffer
(BUFx2) was put in front of every bank register: behind each bank's clock
gate for the address and data registers, and in front of each ungated
enable and write register, 48 buffers in all.

3 SRAM clock ahead of the bank registers
========================================

Each bank's earliest register arrival is compared with its SRAM's latest
arrival, both with their derates, as the hold check at the SRAM inputs sees
them. The bank with the least margin is listed below for each corner.

======  ===============  =================  ==============
Corner  SRAM late (ps)   Registers early    SRAM ahead
                         (ps)               (ps)
======  ===============  =================  ==============
Fast    114.1            171.6              57.5 (bank 8)
Slow    186.1            320.0              133.8 (bank 8)
======  ===============  =================  ==============

No hold buffer drives an SRAM input. Of the 738 hold buffers, 23 stand in
the channels, and all of them serve the load port's input registers
(``gen_write[3]``), whose pins lie on the east edge.

4 Port registers
================

The 1,449 registers on paths to and from the operand, write-back, load,
store and command ports were compared with the mean arrival over all 8,440
flops of ``core_clk``. The farthest is listed below for each corner.

======  ==============  ==============  ======================================
Corner  Mean late (ps)  Farthest (ps)   Register
======  ==============  ==============  ======================================
Fast    200.0           12.4            ``gen_skew[3]...write_pointer[0]``
Slow    370.8           18.3            ``u_scheduler.u_queue.entry_q[32]``
======  ==============  ==============  ======================================

5 Slack
=======

After the tree the conflict loop missed the slow corner by 110.7 ps (TNS
-1,158 ps). Repair removed 577 buffers, added 405, resized 4,262 cells and
added 738 hold buffers. The slack after repair is listed below.

======  ==========  ========  =========  ========
Corner  Setup WNS   TNS       Hold WNS   TNS
        (ps)        (ps)      (ps)       (ps)
======  ==========  ========  =========  ========
Slow    +39.9       0         +29.3      0
Fast    +274.0      0         +9.9       0
======  ==========  ========  =========  ========

The worst setup path is still the conflict loop, now
``u_scheduler.op_bank_q[97]`` to ``u_depend.group_bypass_port[5]``. The grant
reaches every bank register with at least 169 ps to spare, the north valid
and ready inputs reach the scheduler with 242 ps, and the SRAM reads have
at least 526 ps, since the early SRAM clock launches them sooner. The
floorplan check passed on the tree's DEF at 45.7% utilization with 0.5% SLVT
cells and no SLVT bank register, and the netlist after the tree was proved
equal to the RTL.

6 Not checked
=============

Nothing is routed, so clock wires are estimated from the placement, and the
slack, the SRAM clock's margin and the port register spread will move
with routing. The SRAM view is typical only, so every SRAM figure is an
estimate. The hold margin of 10 ps at the fast corner is what the repair
aimed for. The scan chains are still open, so shift mode was not timed.
