..
   ----------------------------------------------------------------------------
   003-placed-checks.rst
   Floorplan check and early sign-off after placement
   ----------------------------------------------------------------------------

===================================================
003 Floorplan check and early sign-off at placement
===================================================

1 Run
=====

The RTL of commit ca3abb3 at depth 6 was placed with the flow of commit
87f277f (``make place check early``), and the picture below shows it with
the rails and M6 straps hidden. The SRAMs stand in two rows of eight, the
scheduler fills its region under the middle pair columns, and the keep-out
at the south-east corner is empty.

.. image:: 003-placed.png
   :width: 100%

2 Floorplan check
=================

``scripts/check_floorplan.tcl`` passed every item on the placed DEF. Its main
lines read as follows.

.. code-block:: text

   pass  aspect ratio 1.544 (core 212.98 x 137.97 um)
   pass  keep-out free of cells (0 inside: )
   pass  power grid below M6 stays out of the keep-out (0 shapes inside)
   pass  utilization 44.5% (cells with taps 6897 um2, macros 5778 um2, core less keep-out 28484 um2)
   pass  control band 68.7% free for ECO cells
   pass  flops swapped for scan (8534 scan flops, 0 plain, 6 reset synchronizer flops listed)
   pass  SLVT share 1.9% (806 of 42022 cells)
   pass  bank registers off SLVT (0 SLVT flops drive SRAM inputs)
   check_floorplan: all targets met

The check was then run on a copy of the same DEF in which bank 5's SRAM was
turned from FS to N. It failed on that SRAM alone and exited with 1.

.. code-block:: text

   FAIL  gen_bank\[5\].u_bank.u_sram R0 facing west, read data at south end, channel 8.01 um
   check_floorplan: 1 violations

3 Early sign-off
================

``signoff run --early`` on the placed DEF gave its best verdict, PARTIAL,
with lock, placement (taps), constrained, exceptions and sdc passing in both
modes at every corner, in 3.5 minutes. Its closing lines read as follows.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 208 s
           note: 8534 scan pins have no driver yet, which only an early run allows
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  exceptions   3 of 3 items passed, 208 s
   PASS  sdc          21 of 21 items passed, 210 s
   figures: timed_endpoints=21012 exceptions=10 excepted_endpoints=696 max_delays_ns=11.176
   SIGNOFF PARTIAL vrf_lane-base (not signed off): 5 passed

The constraints were also read again after a trial clock tree on this
placement, with ``::clock_tree_built`` set. Every port delay then counted
from a register clock pin near the mean arrival (342 ps), as the budgets
require. That trial was not saved as a stage.

4 Not checked
=============

The scan inputs stay undriven until the chains are stitched, so the early
run did not judge the scan ports' delays or whether the exceptions match
scan paths. The crossings, slack with a clock tree, routing and everything
after placement were not run.
