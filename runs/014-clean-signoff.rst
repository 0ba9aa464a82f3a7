..
   ----------------------------------------------------------------------------
   014-clean-signoff.rst
   make signoff of both revisions from a clean checkout
   ----------------------------------------------------------------------------

=========================================================
014 make signoff of both revisions from a clean checkout
=========================================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of
commit 28fa607, with build/ linked to an empty folder. It synthesized and
laid out the base to GDS, ran the four-state reset check, the scan shift
through all 21 chains and the clock check of the base, built ECO A and ECO B
on the routed base, counted their cells, proved stepping B's routed netlist
equivalent to its RTL, ran the scan shift and the clock check of stepping B,
and then the sign-off command on each revision (150 minutes in all). While
the flow ran, the checkout was moved to commits 87cab11, d2a0cc5 and
8f8faec, which change only the sign-off configuration and documents, so the
build is that of 28fa607 throughout.

The first sign-off of the base passed every check but one. Its frozen
table, whose start was the base layout itself, is an error in the command,
so the table moved to a configuration of stepping B's own (d2a0cc5), and
the base was signed off again on the same build. Stepping B's constraint
audit ran past the command's time-out of 60 minutes, so the time-outs were
doubled (8f8faec) and the four checks of the audit were run again.

2 Results
=========

The verdicts were as follows.

.. code-block:: text

   base, whole run (configuration d2a0cc5)
   SIGNOFF PASS vrf_lane-base: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

   stepping B, whole run (configuration 87cab11)
   PASS  mutants      2 of 2 items passed, 511 s
         note: survivor 90 (control): .../eco/b/rtl/vrf_scheduler.sv:493: bit
         26 of a constant inverted in 'if (!rst_n) begin', in the logic of
         u_scheduler.op_element_q
   PASS  frozen       3 of 3 items passed, 516 s
         note: clock_tree: frozen.except allows 7 changes
   ERROR sdc          0 of 1 items passed, 4198 s
         error run: openroad had not finished after 60 minutes
   SIGNOFF FAIL vrf_lane-b (not signed off): 25 passed; failed: clocks,
         sdc, constrained, exceptions

   stepping B, the audit again (configuration 8f8faec, doubled time-outs)
   PASS  clocks       16 of 16 items passed, 3796 s
   PASS  exceptions   3 of 3 items passed, 3797 s
   PASS  constrained  19 of 19 items passed, 3797 s
   PASS  sdc          21 of 21 items passed, 3798 s
   SIGNOFF PARTIAL vrf_lane-b (not signed off): 4 passed

The project's own scripts ended as below.

.. code-block:: text

   21 passed, 0 failed                          (scan shift, base)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at SS
         (farthest 23.6 ps)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 63.7 ps, bank 15)
   ECO a on base:
   FAIL  593 cells added and 98 moved, at most 250 together
   ECO b on a:
   FAIL  691 cells added and 177 moved, at most 250 together
   Verdict: EQUIVALENT (exit 0)                 (stepping B against its RTL)
   21 passed, 0 failed                          (scan shift, stepping B)

The figures of both revisions are listed below, from the sign-off command
unless the row names an own script.

=========================================  =============  ==============
Figure                                     Base           Stepping B
=========================================  =============  ==============
Setup slack, SS (ps)                       +63.9          +52.9
Hold slack, FF (ps)                        +11.4          +6.4
Port register skew, sign-off (ps)          39.6           --
Data port registers from mean, own, SS/FF  23.6 / 12.7    23.8 / 12.5
SRAM clock lead at FF, own (ps)            63.7           63.5
Placed cells                               48,164         48,427
Static IR drop                             0.67%          0.68%
Power, of which SRAMs (mW)                 94.9, 86.9     94.9, 86.9
Lines and branches covered                 100%, 100%     100%, 100%
Mutants caught, all and control            100%, 100%     100%, 95%
Load to follower (cycles)                  5 (groups)     3
Cells added, removed, resized, moved       --             818, 555, 320,
against the base, sign-off                                311
=========================================  =============  ==============

The surviving mutant of stepping B changes the reset value of one bit of a
read operand's element counter. The counter is loaded at every dispatch
before any term reads it, so no test at the pins can show the change. This
was reasoned from the RTL and not proved.

3 Not checked
=============

Stepping B has no single whole run that ended with a verdict, because its
constraint audit timed out; its other 25 checks passed in the whole run and
the audit's four checks were run again on the same build with doubled
time-outs. The ECO A database was not signed off on its own. The ECO cell
limit is missed (run 013).
