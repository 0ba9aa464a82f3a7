..
   ----------------------------------------------------------------------------
   027-mend.rst
   Mend of ECO A's follower term, signed off
   ----------------------------------------------------------------------------

==========================================
027 Mend of ECO A's follower term
==========================================

1 Fault
=======

In the ECO A database, stepping B and stepping C, an operand that follows
the load port and also has an older FMA or ALU writer of its register at
the same element was counted as ready. The waiting term of the dependency
module counted the bypass candidates of FMA0, FMA1 and the ALU
(``single(bypass)``) and left out the load's own term (``load_bypasses``).
The group therefore requested its other banks in every cycle, won them as
the older command and never proceeded, because the load waits for the older
writer. The new bench case ``load_behind_fma`` (verification notes, section
2) shows it: a store that needs one of those banks took its last element
202 cycles after its acceptance.

.. code-block:: text

   ERROR cycle 2432 (2860.032 ns): store of v17 behind a held load follower
         took its last element 202 cycles after acceptance, bound 84

The base is not affected, because its ``take`` bits are 0.

2 Fix
=====

The mend (``eco/eco_mend.patch``) adds a term of each read group that is
set when one of its operands in range has the load's bypass term and
another bypass candidate. It is picked by the group's proceed and dispatch
as the other group terms are, and clears ``group_dep_ok`` at the register,
so the group terms keep their functions and the conflict loop gains one
gate in front of ``group_dep_ok``.

The first attempt mended ECO A's own patch and built ECO A and ECO B again
from the base. Synthesis of the changed RTL gave a different netlist
throughout, the ECO A database came to 268 to 336 cells against the limit
of 250, and the stepping-B load release unit took another shape, on which
the stepping-C edit stopped: one gate took ``LOAD_GROUPS`` for both rows,
and neither restart nor ``LOAD_GROUPS`` had a net off M6 and M7. The mend
is therefore an ECO of its own on the routed database of ECO A (``a0`` to
``a``) and on stepping B before it (``b0`` to ``b``). ``a0`` and ``b0`` are
built by the scripts and patches of release 1.2, and in this session's
build ``b0`` was byte for byte the stepping B built at commit 22746c4. The
mend changes 5 register inputs in each, and the load release units stay as
ECO A and ECO B built them, so the stepping-C edit ran unchanged, with 14
loads of ``LOAD_GROUPS`` in the unit and the spares of release 1.2.

3 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 07d1fcc beside the project's checkout, with build/ linked to an
empty folder, from 06:10 on a machine of 15 cores and 47 GB. The CI run of
commit 4b59385 ran beside it for its first 11 minutes. All four sign-off
runs passed, and ``make signoff`` reported no failed step.

.. code-block:: text

   SIGNOFF PASS vrf_lane-base: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record
   SIGNOFF PASS vrf_lane-a: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record
   SIGNOFF PASS vrf_lane-b: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record
   SIGNOFF PASS vrf_lane-c: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The own scripts ended as below.

.. code-block:: text

   pass  198 cells added and 0 moved, at most 250 together   (ECO A, base to a0)
   pass  70 cells added and 0 moved, at most 250 together    (mend, a0 to a)
   pass  105 cells added and 0 moved, at most 250 together   (ECO B, a0 to b0)
   pass  79 cells added and 0 moved, at most 250 together    (mend, b0 to b)
   pass  784 of 784 spares of 56 clusters kept in place, orientation and
         wiring                                              (each step)
   Verdict: EQUIVALENT (exit 0): ... mode reset ...  (ECO A database, stepping B)
   Verdict: EQUIVALENT (exit 0): ... mode replace ... (stepping C)
   21 passed, 0 failed                  (scan shift of each database)
   XCHECK PASS                          (RTL of the base, stepping B and C)
   PROOFS PASS (17 runs)

The sign-off command's mutants of the ECO A database left one survivor, the
one of release 1.2 in ``load_recorded_by_write``, which the proofs show
cannot change the ports (``recorded_miter``).

The figures are listed below against run 026. Slack, skew, drop and power
are the sign-off command's, the cell counts the own ECO check's.

==========================================  ==============  ==============
Figure                                      Run 026         Run 027
==========================================  ==============  ==============
Sign-off verdicts                           4 of 4 PASS     4 of 4 PASS
Runs with ``--release``                     all four        none
Setup at SS, base (ps)                      +96.9           +96.9
Setup at SS, ECO A (ps)                     +59.8           +59.6
Setup at SS, stepping B (ps)                +76.5           +76.9
Setup at SS, stepping C (ps)                +33.7           +31.9
Hold at FF, each database (ps)              +14.5           +14.5
Port register skew, sign-off (ps)           50.3            50.3
Static drop, worst rail (mV)                4.78            4.78
Power, stepping B (mW)                      95.15           95.16
Placed cells, ECO A and stepping B          48,860, 48,953  48,921, 49,026
ECO cells added, mend on a0 and on b0       --              70, 79
ECO A and the mend together, base to a      198             268
Mutants caught, ECO A, all and control      96.7%, 100%     96.7%, 100%
Store of ``load_behind_fma`` (cycles)       202             68
Machine peak (GB)                           40.5            39.0
Wall time of ``make signoff`` (minutes)     136             140
==========================================  ==============  ==============

4 Memory and time
=================

The layout and the own scripts took about 50 minutes (06:10 to 07:00), and
the four sign-off runs, 15 minutes apart, 90 minutes (07:00 to 08:30),
140 minutes together. The machine peaked at 39.0 GB, with 13.3, 13.4, 13.8
and 13.9 GB for the runs of the base, ECO A, stepping B and stepping C.

5 Not checked
=============

No run of this commit had ``--release``, so the record check and the
release bars were not made. The run was started with ``--record``, which
wrote the figures above into ``runs/signoff.csv``. The bench case leaves
the slot-wait part of its bound unexercised, because the store is
dispatched at once, and it sees the held group only through the store's
timing. The review of the mend found a deadlock of every revision that the
mend does not touch (review M1), which no bench run covers. The SRAM
figures rest on the typical-only view and are estimates.
