..
   ----------------------------------------------------------------------------
   009-restructured-loop.rst
   Placement of the restructured conflict loop
   ----------------------------------------------------------------------------

==========================================
009 Placement of the restructured loop
==========================================

1 Run
=====

The RTL of commit 69e5332, whose scheduler computes every registered
dependency term for each outcome of the late proceed signals and selects
among them at the end of the cycle, was placed with the flow of the same
commit (``make place paths``, 8 threads) in a clean build folder. A second
placement of the same RTL added 100 ps of setup uncertainty on the core clock
in synthesis alone, to test whether a synthesis margin buys placed slack.

2 Results
=========

The two placements are compared below at the slow corner with ideal clocks.

=======================================  =============  ==================
Figure                                   Plain          Synthesis margin
=======================================  =============  ==================
Worst setup slack (ps)                   +100.0         +50.5
Conflict loop slack, arrival (ps)        +101.8, 998.5  +50.5, 1,050.2
Worst grant to bank register slack (ps)  +200.0         +197.3 or less
Hold slack (ps)                          +21.9          +18.2
Design area (um2)                        13,016         13,025
Cells as placed, taps aside              45,050         --
SLVT share of cells                      1.6%           --
=======================================  =============  ==================

The loop now ends at ``u_depend.group_dep_ok`` after 998.5 ps, against
1,201.0 ps in run 006, and every budget of run 006 holds with margin. The
pin to scheduler paths use 337.5 ps of their 671 ps, and the farthest SRAM
reads reach the port registers with more than 440 ps to spare.

The synthesis margin made synthesis miss its clock by 26 ps and gave a worse
placement, so it was not kept. Placed slack of the loop moves by about
50 to 100 ps between placements of nearly equal netlists, so it is read as a
range and not as a single figure.

3 Not checked
=============

The 800 ps target of the plan for the loop is missed by about 200 ps. The
loop still runs 29 gates through the load-follower terms, and registering the
reader-to-writer relations would be the next step. The clock tree, routing
and the mutant check were not run on this RTL in this record.
