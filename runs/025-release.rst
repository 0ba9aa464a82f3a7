..
   ----------------------------------------------------------------------------
   025-release.rst
   Release run of 1.2
   ----------------------------------------------------------------------------

==============================
025 Release run of 1.2
==============================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record --release"`` ran in a
clean clone of commit 96a25ed beside the project's checkout, with build/
linked to an empty folder, from 15:14 on a machine of 15 cores and 47 GB.
CI of the same commit ran beside its layout. It synthesized and laid out
the base with its spare clusters, built ECO A and stepping B on it, found
the restart net and made stepping C on stepping B, counted the cells of each
ECO and the spares that they kept, ran the bad inputs of the spare, ECO and
cut-back checks, the equivalence jobs, the four-state reset check, the scan
shift and the clock check of each database, and wrote and checked the
hand-off views of the base, stepping B and stepping C, with stepping C's
abstract compared with stepping B's. The layout and the own scripts took
42 minutes (15:14 to 15:56).

2 What failed
=============

The sign-off command refused the two flags together at the start of each
of its runs, so no database was judged in this make call:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it
         in a run of your own

The own equivalence jobs of the ECO A database and of stepping B ended with
no answer (exit status 2): the equivalence tool found no relation between
the registers of the netlist and of the reference, and named the resets as
a possible help. Among the registers that it left without partner are the
112 spare flops. The same job proved stepping C equivalent to its RTL in this
run, and the placed base in CI.

The same jobs proved both databases in run 022, before the spares and the
locked update. A job that named both resets and held them for four cycles
ran out of its budget on the ECO A database in 1,254 s with no answer
either. The cause is not known, and both items stand open in
``signoff/pending``. The sign-off command's own ``equiv`` and ``rtl``
checks judge the same two netlists against their synthesized netlists and
their RTL in section 3.

Every other own script passed. The make call was stopped after the
sign-off runs had ended, and the sign-off section of ``make signoff`` was
run again in the same build with ``--record`` alone, from 16:21, the four
runs 15 minutes apart on three tools each, as the Makefile starts them.
``--release`` was given to no run.

3 Results
=========

The sign-off runs passed the base, the ECO A database and stepping B, and
failed stepping C on its gate-level runs alone.

.. code-block:: text

   SIGNOFF PASS vrf_lane-base: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record
   SIGNOFF PASS vrf_lane-a: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record
   SIGNOFF PASS vrf_lane-b: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record
   SIGNOFF FAIL vrf_lane-c (not signed off): 28 passed; failed: gatesim;
         not applicable: antenna, rebuilt, levels, faults, record
   FAIL  gatesim      22 of 24 items passed
         fail final/test=load_chain,load_rule,load_sweep: fails from ones:
         ERROR cycle 10592: R6 follower never showed the rule of its load

The stepping C run of ``test=load_chain,load_rule,load_sweep`` passes on
the RTL, and on the synthesized and final netlists from the other start
states of the gate-level runs, but from the all-ones start its follower R6,
which the case switches off and on, showed no rule for one load. The check
that a follower shows its load's rule is a testbench heuristic, which takes
the rule from the first element that tells the two rules apart, and the
cause was not found in the session. Stepping C passed its frozen check (9 of
9 items), DRC, LVS, equivalence, the bench on the RTL (16 of 16), coverage
and mutants.

The own scripts ended as below, besides the equivalence jobs of section 2.

.. code-block:: text

   pass  198 cells added and 0 moved, at most 250 together      (ECO A)
   pass  105 cells added and 0 moved, at most 250 together      (ECO B)
   pass  784 of 784 spares of 56 clusters kept in place, orientation and
         wiring                                  (ECO A and stepping B)
   FAIL  783 of 784 spares ... kept             (bad input, one removed)
   FAIL  _0001_ gains a pin and has wires on held layers  (bad input)
   21 passed, 0 failed                  (scan shift of each database)
   pass  same abstract (1121 pins and the obstructions)  (C against B)
   pass  1449 port registers within 30 ps of the mean core_clk arrival
         at SS (farthest 20.7 ps base and ECO A, 19.8 ps B and C)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 71.0 ps, bank 2, each database)
   pass  1449 port registers within 30 ps of the mean core_clk arrival
         at FF (farthest 12.5 ps, each database)
   XCHECK PASS                                   (RTL of the base)
   PROOFS PASS (17 runs)

The figures of the base are listed below against run 022. Slack, skew,
drop and power are the sign-off command's, and the rest the flow's and the
own scripts'.

==========================================  ==============  ==============
Figure                                      Run 022         Run 025
==========================================  ==============  ==============
Sign-off verdicts                           3 of 3 PASS     3 of 4 PASS
Spare clusters, cells                       none            56, 784
Setup at SS, base (ps)                      +89.0           +96.9
Setup at SS, ECO A (ps)                     +88.8           +59.8
Setup at SS, stepping B (ps)                +85.4           +76.5
Setup at SS, stepping C (ps)                --              +33.7
Hold at FF, base (ps)                       +14.3           +14.5
Port register skew, sign-off, base (ps)     51.8            50.3
Static drop, worst rail (mV)                4.77            4.78
Power, of which SRAMs (mW)                  94.8, 86.9      95.1, 86.9
Placed cells, base                          48,041          48,678
ECO A, cells added and moved                29 and 3        198 and 0
ECO B, cells added and moved                47 and 10       105 and 0
SRAM lead over bank registers, FF (ps)      57.0            71.0
Port registers from the mean, SS/FF (ps)    20.7 / 14.1     20.7 / 12.5
Mutants caught, ECO A, all and control      96.7%, 100%     96.7%, 100%
==========================================  ==============  ==============

The SRAM lead is 14 ps larger than in run 022, and the port registers lie
closer to the mean at FF, with the clock tree built anew with the 112 spare
flops among its sinks. ECO A and stepping B keep less setup margin, for the
reason given in run 023.

4 Memory and time
=================

The layout and the own scripts took 42 minutes, and the four sign-off runs,
started 15 minutes apart on three tools each, 115 minutes (16:21 to 18:17),
157 minutes together. The machine peaked at 39.4 GB, with 12.9, 15.2, 14.2
and 15.4 GB for the runs of the base, ECO A, stepping B and stepping C, so
four runs fit the 47 GB of the machine with about 8 GB to spare.

5 Not checked
=============

No sign-off run of release 1.2 had ``--release``, because the first make
call gave it together with ``--record``, which the command refuses, and a
second run with it alone did not fit in the session. The own equivalence
jobs of the ECO A database and stepping B gave no answer (section 2). The
make call as a whole ended with a failure, so release 1.2 does not meet
the rule of one ``make signoff`` with exit status 0.

Run 026 closed the three misses of this run.
