..
   ----------------------------------------------------------------------------
   008-bank-clock-delay.rst
   Second delay buffer in front of the bank registers
   ----------------------------------------------------------------------------

==================================================
008 Second delay buffer in front of bank registers
==================================================

1 Failure
=========

The RTL of commit 37b16e9 changed the scheduler's grant and chaining
terms, and the flow of run 007 was run on it again, through the clock tree
with the equivalence check and the path report. Placement moved, the register tree came out with 46.9 ps of
skew in place of 30.4 ps, and bank 6's registers arrived early enough that
its SRAM clocked only 49.4 ps ahead of them at the fast corner, short of
50 ps.

.. code-block:: text

   Bank  SRAM late  Registers early  Ahead (ps)
      6      113.5            162.9        49.4
   SRAM clock ahead of its bank registers by at least 49.4 ps

2 Fix
=====

The margin that one buffer gives (about 15 ps at the fast corner) moves by
10 ps with the placement, so every bank register now gets two buffers in front of it,
96 in all. The figures with one and with two buffers, on the same RTL and
placement, are listed below.

=====================================  ============  ============
Figure                                 One buffer    Two buffers
=====================================  ============  ============
SRAM ahead at the fast corner (ps)     49.4          60.3
SRAM ahead at the slow corner (ps)     121.1         142.8
Setup WNS, slow corner (ps)            +25.5         +51.9
Hold WNS, fast corner (ps)             +10.4         +10.4
Hold WNS, slow corner (ps)             +26.9         +30.1
Hold buffers                           762           754
Port register spread, slow (ps)        19.1          22.5
Port register spread, fast (ps)        11.5          13.2
=====================================  ============  ============

The spread is the farthest late arrival of a port register from the mean
late arrival of all flops. No hold buffer drives an SRAM input, and 21 of the 754 stand in the
channels, all on the load port's input paths.

3 Placement on this RTL
=======================

With the changed scheduler the placed design (ideal clocks) meets the clock
by +66.9 ps, and the conflict loop now arrives at 1,042.1 ps. The budget
paths of the placement are listed below.

====================================  ==========  ============  ============
Budget                                Slack (ps)  Arrival (ps)  Limit (ps)
====================================  ==========  ============  ============
Conflict loop                         +66.9       1,042.1       800
Grant to bank registers (R9), bank 7  +196.5      882.2         1,000
Pins to scheduler (R5)                +230.6      868.5         470 + 671
Farthest SRAM to mask port (R11)      +453.6      654.5         --
====================================  ==========  ============  ============

The CI flow passed in 5 minutes 7 seconds, the placed netlist and the
netlist after the tree were proved equal to the RTL, and the floorplan check
passed on the tree's DEF at 45.6% utilization with 0.7% SLVT cells.

4 Not checked
=============

The SRAM clock's margin is measured with placement parasitics only.
Routing will move it,
and the margin of 10 ps over 50 ps is what is left for that. The conflict
loop still misses its 800 ps target by 242 ps.
