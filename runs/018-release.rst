..
   ----------------------------------------------------------------------------
   018-release.rst
   Release run of 1.0 from a clean checkout
   ----------------------------------------------------------------------------

============================================
018 Release run of 1.0 from a clean checkout
============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 4ce1727, with build/ linked to an empty folder. It synthesized and
laid out the base to GDS, built ECO A on the routed base and ECO B on the
ECO A database, counted the cells of each ECO, proved both ECO databases
equivalent to their RTL, ran the four-state reset check, the scan shift and
the clock check of each database, wrote the hand-off views of the base and
stepping B, and started the sign-off command on the three databases ten
minutes apart, on five cores each. The build and the own scripts took 25
minutes.

The kernel stopped stepping B's sign-off run for lack of memory after its
frozen check, while all three runs and three other jobs shared the machine.
That run was started again alone on the same build and checkout
(``build/signoff/b2``), with the same arguments.

2 Results
=========

The sign-off command gave SIGNOFF PASS on every database.

.. code-block:: text

   SIGNOFF PASS vrf_lane-base: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_lane-a: 28 passed; not applicable: lock, antenna,
         rebuilt, levels, faults, record
   SIGNOFF PASS vrf_lane-b: 28 passed; not applicable: lock, antenna,
         rebuilt, levels, faults, record

The project's own scripts ended as below.

.. code-block:: text

   ECO a on base:
   pass  36 cells added and 11 moved, at most 250 together (25 removed,
         47846 kept; fillers and taps left out)
   ECO b on a:
   pass  65 cells added and 15 moved, at most 250 together (30 removed,
         47848 kept; fillers and taps left out)
   Verdict: EQUIVALENT (exit 0)            (ECO A database against its RTL)
   Verdict: EQUIVALENT (exit 0)            (stepping B against its RTL)
   21 passed, 0 failed                     (scan shift of each database)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at SS
         (farthest 25.3 ps)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at FF
         (farthest 15.0 ps)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 59.4 ps, bank 15)
   pass  load bypass select and word reach all 64 bits of all 10 port
         registers (6_final.odb)

The main figures of the three databases are listed below, from the
sign-off command, which wrote them to ``runs/signoff.csv`` with
``--record``.

==========================================  ==========  ==========  ==========
Figure                                      Base        ECO A       Stepping B
==========================================  ==========  ==========  ==========
Setup slack, worst corner and mode (ps)     +87.2       +87.5       +82.3
Hold slack, worst corner and mode (ps)      +13.7       +13.4       +12.2
Port register skew, sign-off (ps)           44.3        44.3        44.3
Placed cells                                47,866      47,877      47,912
Registers                                   8,693       8,693       8,694
Static IR drop, worst rail                  0.85%       0.85%       0.85%
Power, of which SRAMs (mW)                  94.8, 86.9  94.8, 86.9  94.8, 86.9
Cells added, removed, moved (frozen)        --          27, 16, 12  46, 11, 19
DRC, router violations                      0, 0        0, 0        0, 0
Lines and branches covered                  100%, 100%  100%, 100%  100%, 100%
Mutants caught, all and control             100%, 100%  93%, 100%   100%, 95%
==========================================  ==========  ==========  ==========

``make signoff`` took 2 hours 3 minutes of wall time and ended with an
error, because stepping B's first sign-off run had been stopped. Its run
again alone took 81 minutes and passed, so every database is signed off,
but no single ``make signoff`` has yet ended without an error.

3 Mutants
=========

The sign-off command's mutants passed their bars on every database. The
base caught all 30 mutants. The ECO A database caught 28 of 30 and every
one in control logic, and the two survivors are below.

.. code-block:: text

   survivor 0 (all): vrf_sched_depend.sv:431: 'row_moves ? pending_now :
     active_now & ~row_end' stuck at 1, in the logic of
     u_scheduler.u_depend.load_recorded_by_write
   survivor 12 (all): vrf_sched_load_release.sv:79:
     u_scheduler.u_load_release.release_bound[8] inverted

The second lowers the release bound by two for a follower whose group is
held while the load writes. A bench case added after this run (commit
fda906e) holds a follower's group by its other operand and checks the
exact grant and presentation cycles, and it catches that mutant on copies
of the ECO A and stepping-B RTL. The first changes one copy of the
followed-load term that cannot change the ports in ECO A, because an FMA1
writer that recorded the load cannot write its last element before the load
has written any. The new case runs that copy on ECO A without a difference
(a simulation, not a proof) and catches it on stepping B under
``LOAD_GROUPS``.

Stepping B caught all but one of its mutants in control logic, the same
survivor as in run 014.

.. code-block:: text

   survivor 90 (control): vrf_scheduler.sv:495: bit 26 of a constant
     inverted in 'if (!rst_n) begin', in the logic of u_scheduler.op_element_q

It sets bit 2 of the element counter of read port R3 at reset, and that
counter is loaded at every dispatch before any term reads it. Its equivalence with the RTL was run after the release with
``scripts/rtl_equivalence.sh`` on the scheduler of stepping B against a copy
with that bit set. The bounded search found no difference in 3 cycles, and
PDR stayed undecided after 900 s, so the mutant stays reasoned and not
proved.

4 Not checked
=============

The lock check had nothing to compare in the clean clone, which stands
outside the project's folder tree, and says so (N/A). The DRC deck ran on
69 of the die's 345 windows and left the markers of the 14 rules that stock
blocks also break unjudged. The proof of the new base RTL against the
frozen RTL has not settled (run 015) and stands in ``signoff/pending``.
