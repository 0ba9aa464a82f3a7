..
   ----------------------------------------------------------------------------
   012-slot-test-and-core-size.rst
   Slot-test counter, a larger core and the slew margin
   ----------------------------------------------------------------------------

=====================================================
012 Slot-test counter, a larger core and slew margin
=====================================================

1 Cause
=======

A review of the plan found that a stalled stream moves back one slot a
cycle, as the rotations of a waiting command do, so it can hold that
command's slot for as long as it stalls (R13). The RTL of commit 75e5c47
counts the cycles in which the head command is held by the slot test only
because of streams that did not advance, and dispatches it without the test
after 15 of them. The counter and the flags of the held streams add 16
flops, which is more than 19 chains of 450 can hold, so the scan ports grew
to 21.

The flow of run 011 then failed its own check after the clock tree, which
stopped the build.

.. code-block:: text

   FAIL  utilization 47.3% (cells with taps 7562 um2, macros 5778 um2,
         core less keep-out 28186 um2)

2 Fix and first sign-off
========================

The core was sized again for 45% from the placement of the new RTL (doc,
floorplan sizes, section 2): four rows more and 4,017 sites wide, 216.918 by
138.240 um (commit 549a0a9). The placed design then filled 45.0% and 45.8%
after the tree. The new load bypass check, clock check and the corrected
scan shift were added in the same series of commits.

``make signoff`` was run from a clean checkout of commit c54d106 (8 threads,
build folder ``/var/cache/signoff_build``, 59 minutes). The sign-off command
ended as below.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 486 s
         fail slew/func/SS: 38 pins over; worst
         u_read_xbar.select_q[145]$_SDFF_PP0_/SE 0.3392 ns (at most 0.32)
   FAIL  record       19 of 21 items passed, 0 s
         fail core_area_um2: 29987, recorded as 29086 (within 582)
   SIGNOFF FAIL vrf_lane-base (not signed off): 27 passed; failed:
         electrical, record

The slew misses were on leaves of the scan enable tree, which the estimates
of global routing had left under the limit. The record misses follow from
the new core. Repair now keeps every slew 20% below its limit (commit
5807357, ``SLEW_MARGIN``), and the figures are to be recorded again.

3 Figures
=========

The figures of the run on c54d106 are listed below beside those of the base
layout with the slew margin (commit 5807357), from the flow's report after
detailed routing and from the project's clock check in the clean build of
run 014.

=====================================  ==============  ===============
Figure                                 c54d106         5807357
=====================================  ==============  ===============
Setup slack, SS (ps)                   +57.3           +82.2
Hold slack, FF (ps)                    +9.4            +4.8
Port register skew, sign-off (ps)      43.1            --
Data port registers from mean, SS/FF   25.6 / 19.2     22.4 / 12.9
SRAM clock lead over bank regs, FF     72.1            62.8
Utilization after the tree             45.8%           --
Placed cells                           47,918          --
Slew at SS over the limit (pins)       38              0 (flow report)
Static IR drop                         0.60%           --
Power, of which SRAMs (mW)             94.9, 86.9      --
Mutants caught, all and control        29/30, 19/20    --
=====================================  ==============  ===============

The second column is not the sign-off command's, which run 014 gives. The
sign-off command's port register skew counts the bank registers at the SRAM
pins, which the plan clocks late on purpose (R10), and passes against its
own bar of 58.8 ps. The project's clock check holds the registers behind
the block's data ports to the plan's 30 ps.

The two surviving mutants were in the new slot-test logic
(``u_scheduler.load_held_q`` stuck at 1, and the head's valid and context
term of ``slot_held`` stuck at 1). The bench runs of the time did not show
either.

4 Not checked
=============

The constraint audit and everything else of the sign-off ran on c54d106. The
layout with the slew margin is signed off in run 014.
