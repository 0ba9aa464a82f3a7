..
   ----------------------------------------------------------------------------
   026-release.rst
   Release run of 1.2 with the open items closed
   ----------------------------------------------------------------------------

=================================================
026 Release run of 1.2 with the open items closed
=================================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran in a clean clone of
commit d427ead beside the project's checkout, with build/ linked to an
empty folder, from 19:36 on a machine of 15 cores and 47 GB with no other
job. Each of the four sign-off runs had ``--release``, which runs every
check, fails on any open item and compares the main figures with the
record of run 025 in ``runs/signoff.csv``.

The commit closes the three open items of run 025 as follows.

==============================  ===========================================  ==========================================
Item of run 025                 Cause                                        Fix
==============================  ===========================================  ==========================================
Stepping C gate-level run of    testbench: both clocks were set low at time  clocks, design inputs and reset copies
``test=load_chain,load_rule,``  0, so from an all-ones start they fell       take start values in their declarations,
``load_sweep`` from all ones    there and the traffic ran one cycle later;   and the case pauses the load before each
                                the rule check rested on a follower that     group, so that the follower waits and
                                happened to wait                             must show the rule in all 15 groups
Equivalence job of ECO A        in mode ``replace`` the search found no      the ECO jobs run in mode ``reset`` from
and of stepping B, no answer    relation between the registers once the      both resets held for 4 ticks, on 4
                                base's spares were in the ECO netlists       threads
==============================  ===========================================  ==========================================

The testbench change is described in the verification notes, section 2,
and the equivalence settings in Tools, section 4. Before
this run, the gate-level runs of stepping C on the netlists of run 025
passed with the new testbench (24 of 25 items, the last being the open row
itself), and the bench, coverage and mutants passed on the RTL of all four
databases.

2 Results
=========

All four sign-off runs passed with ``--release``, and ``make signoff`` ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS vrf_lane-base: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults
   SIGNOFF PASS vrf_lane-a: 30 passed; not applicable: antenna, rebuilt,
         levels, faults
   SIGNOFF PASS vrf_lane-b: 30 passed; not applicable: antenna, rebuilt,
         levels, faults
   SIGNOFF PASS vrf_lane-c: 30 passed; not applicable: antenna, rebuilt,
         levels, faults
   PASS  gatesim      24 of 24 items passed, 1706 s          (stepping C)
   PASS  frozen       9 of 9 items passed, 154 s             (stepping C)
   PASS  record       26 of 26 items passed, 0 s             (stepping C)

The record check, which only a release run makes here, found every main
figure of each database within 2% of run 025 (23 items for the base and
ECO A, 26 for stepping C). The routed DEF of each database is byte for byte
that of run 025, and the GDS files differ only in their time stamps.

The own scripts ended as below.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode reset ...   (ECO A, 51 s; stepping B, 321 s)
   Verdict: EQUIVALENT (exit 0): ... mode replace ... (stepping C)
   pass  198 cells added and 0 moved, at most 250 together      (ECO A)
   pass  105 cells added and 0 moved, at most 250 together      (ECO B)
   pass  784 of 784 spares of 56 clusters kept in place, orientation and
         wiring                                  (ECO A and stepping B)
   FAIL  783 of 784 spares ... kept             (bad input, one removed)
   FAIL  _0001_ gains a pin and has wires on held layers  (bad input)
   21 passed, 0 failed                  (scan shift of each database)
   pass  same abstract (1121 pins and the obstructions)  (C against B)
   pass  1449 port registers within 30 ps of the mean core_clk arrival
         at SS (farthest 20.7 ps)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 71.0 ps, bank 2)
   pass  1449 port registers within 30 ps of the mean core_clk arrival
         at FF (farthest 12.5 ps)
   XCHECK PASS                       (RTL of the base, stepping B and C)
   PROOFS PASS (17 runs)

The two FAIL lines are the bad inputs of the spare check and of the
stepping C cut-back check, which must fail.

The figures are listed below against run 022, the release run of 1.1, and
run 025. Slack, skew, drop and power are the sign-off command's.

==========================================  ==============  ==============  ==============
Figure                                      Run 022         Run 025         Run 026
==========================================  ==============  ==============  ==============
Sign-off verdicts                           3 of 3 PASS     3 of 4 PASS     4 of 4 PASS
Runs with ``--release``                     none            none            all four
Setup at SS, base (ps)                      +89.0           +96.9           +96.9
Setup at SS, ECO A (ps)                     +88.8           +59.8           +59.8
Setup at SS, stepping B (ps)                +85.4           +76.5           +76.5
Setup at SS, stepping C (ps)                --              +33.7           +33.7
Hold at FF, base (ps)                       +14.3           +14.5           +14.5
Port register skew, sign-off (ps)           51.8            50.3            50.3
Static drop, worst rail (mV)                4.77            4.78            4.78
Power, base, of which SRAMs (mW)            94.8, 86.9      95.1, 86.9      95.1, 86.9
Placed cells, base                          48,041          48,678          48,678
Mutants caught, ECO A, all and control      96.7%, 100%     96.7%, 100%     96.7%, 100%
Own equivalence jobs passed                 2 of 2          1 of 3          3 of 3
Machine peak (GB)                           30.3            39.4            40.5
Wall time of ``make signoff`` (minutes)     130             157             136
==========================================  ==============  ==============  ==============

3 Memory and time
=================

The layout and the own scripts took 35 minutes (19:36 to 20:12), and the
four sign-off runs, started 15 minutes apart on three tools each, 99
minutes (20:12 to 21:51), 136 minutes together. The machine peaked at 40.5
GB, with 13.5, 14.3, 13.5 and 12.5 GB for the runs of the base, ECO A,
stepping B and stepping C.

4 Not checked
=============

The gate-level runs use the testbench's start states and the sign-off
command's, and no run covered a start state beyond those. The equivalence
jobs of the ECO A database and stepping B prove the netlists equal to their
RTL after a reset of both clocks held for 4 ticks, which says nothing of
their behaviour before such a reset. The SRAM figures rest on the
typical-only view and are estimates.
