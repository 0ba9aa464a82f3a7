..
   ----------------------------------------------------------------------------
   029-signoff-of-the-mend.rst
   Sign-off of the mended base and its steppings
   ----------------------------------------------------------------------------

==========================================
029 Sign-off of the mended base
==========================================

1 Starting point
================

Run 028 built the mend of the grant and the steppings on it, but its
sign-off runs had not ended when that state landed, and one mutant of the
age unit survived on the base, ECO A and stepping B. The mutant report
gives the line of the survivor, and the mutated netlist shows the copy that
the check drew.

.. code-block:: text

   survivor 5 (all): rtl/vrf_sched_age.sv:81: u_scheduler.u_age.fresh[0]
         stuck at 1 in 'fresh[i] & fresh[j]', in the logic of
         u_scheduler.u_age.order_next
   assign _10379_ = _12731_[0] | _10539_[5];     (mutated netlist)
   assign _12782_ = _10379_ & _12731_[2];

The fault is in the order bit of the pair of read group 0 (FMA0) and read
group 2 (ALU) alone. With it, an ALU group allocated while an FMA0 group
runs is taken as older, and wins a bank that the FMA0 group should win.
No bench run made those two groups meet on one bank.

2 Changes
=========

The testbench case ``older_fma0`` (commits 4bc5539 and fdd899f) pauses an
FMA0 group for exactly as long as it takes to stall one cycle, which moves
it back into the slot of a younger stream accepted six cycles after it. The
round runs against a store and then against an ALU group. In each, FMA0
must take its 64 elements in 68 cycles, the younger stream in 65, and one
conflict stall is counted. With the fault in the pair of FMA0 and the ALU
alone, in a copy of the RTL, the ALU round fails.

.. code-block:: text

   ERROR cycle 14745 (17341.280 ns): younger ALU took 64 elements in 64
         cycles, expected 65 with one stall

The first form of the case ran against the store alone. Its check failed
on a copy of the RTL with the fault in every pair of FMA0, but the CI run
of commit 23a094c still reported survivor 5, because the check draws one
copy, and the sign-off run of that commit was stopped for the second
round.

Run 028's ECO A draw also left mutant 0 of the followed-load term
(rtl/vrf_sched_depend.sv, line 431) as a survivor. Its mutated netlist puts
the fault in one copy, the FMA1 operand a reader (R3) in a cycle in which
the FMA1 port writes and the load does not, which ``make proofs`` proves
equivalent to the ECO A RTL (verification notes, section 6). A copy of the
RTL with the fault in every copy of the line is caught by
``test=load_chain,load_behind_fma`` (R3 load follower element 1 presented 5
cycles after its load element, due by 3). No case was added for it.

Two faults of the testbench found by the review of the mend were fixed
(commit 23a094c). The pipe step kept the MASK pipe's own ready draw and lost
the record of an FMA0 take when another pipe took later in the cycle, so a
masked FMA0 command could lose its mask under back-pressure and the
testbench reported a false hang (review G2). The reference model retired a
load of one or two elements at its last transfer, before its dispatch, and
the busy check failed on a correct ``seq_busy[5]`` (review G3).
``test=random`` with seeds 1 to 20 passes on the base and stepping C, where
seeds 5, 7 and 15 failed.

The ECO layout step read the start's extraction into its log only as a
slack without wires (156.7 ps on every start, with a warning that the wires
have no parasitics). The extraction is now written and read back (commit
df1a7cf), and the log gives 90.7 ps for the frozen layout, 67.3 ps for the
base and 65.1 ps for ECO A. The DEF of the base, ECO A, stepping B and
stepping C came out byte for byte as in run 028, so the update's result
does not depend on it.

3 Run
=====

The run used a clean clone of the project beside its checkout, with
build/ linked to an empty folder, on a machine of 15 cores and 47 GB. The
flow built the frozen layout at commit b3ac5cb and the ECO chain at commit
df1a7cf, whose layout inputs are those of fdd899f. The own
scripts of ``make signoff`` ran at commit 23a094c from 02:08 to 02:54,
each step with the make command of its target on 8 threads. The sign-off
runs of that commit had been started from ``make signoff`` at 01:19 and
were stopped at 02:08, when the first form of ``older_fma0`` was seen not
to catch the mutant. The clone was then brought to commit fdd899f, which
changes only the testbench and the verification notes, none of them an
input of the layout or of the own scripts, and the four sign-off runs were
started at 02:23 with the commands of ``make signoff``, ``--record``, three
tools each and 15 minutes apart, with the proofs beside them.

.. code-block:: text

   FAIL  260 cells added and 0 moved, at most 250 together   (grant, frozen to base)
   pass  191 cells added and 0 moved, at most 250 together   (ECO A, base to a)
   pass  64 cells added and 0 moved, at most 250 together    (ECO B, a to b)
   pass  784 of 784 spares of 56 clusters kept in place, orientation and
         wiring                                              (each step)
   XCHECK PASS                          (RTL of the base, stepping B and C)
   21 passed, 0 failed                  (scan shift of each database)
   Verdict: EQUIVALENT (exit 0) ... mode reset ...   (ECO A, stepping B, stepping C)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 71.0 ps base and ECO A, 70.8 ps stepping B and C)
   PROOFS PASS (17 runs)
   SIGNOFF PASS vrf_lane-base: 29 passed
   SIGNOFF PASS vrf_lane-a: 29 passed
   SIGNOFF PASS vrf_lane-b: 29 passed
   SIGNOFF PASS vrf_lane-c: 29 passed

4 Results
=========

The figures of the sign-off runs are listed below against run 027, the
last whole sign-off before the mend of the grant.

==========================================  ==============  ==============
Figure                                      Run 027         Run 029
==========================================  ==============  ==============
Sign-off verdicts                           4 of 4 PASS     4 of 4 PASS
Setup at SS, base (ps)                      +96.9           +81.1
Setup at SS, ECO A (ps)                     +59.6           +79.6
Setup at SS, stepping B (ps)                +76.9           +78.7
Setup at SS, stepping C (ps)                +31.9           +17.4
Hold at FF, each database (ps)              +14.5           +14.5
Port register skew, sign-off (ps)           50.3            50.3
Static drop, worst rail (mV)                4.78            4.78
Power, stepping B (mW)                      95.16           95.16
Placed cells, base and stepping B           48,678, 49,026  48,919, 49,137
ECO cells, grant, ECO A, ECO B              --, 198, 105    260, 191, 64
Mutants caught, ECO A, all and control      96.7%, 100%     96.7%, 100%
Mutants caught, base, all and control       100%, 100%      100%, 100%
Machine peak (GB)                           39.0            39.2
==========================================  ==============  ==============

Stepping C's worst setup path runs from the command queue through the
restart term into the load release unit, by the spare buffer that repeats
the restart and three spare gates of the edit.

.. code-block:: text

   setup/func/SS : 0.017387 ns (at least 0),
         u_scheduler.u_queue.entry_q[31]$_SDFFE_PP0P_/QN to
         u_scheduler.u_load_release.release_before[8]$_DFF_P_/D
   ... spare_04_buf/Y, spare_06_inv_0/Y, spare_06_aoi22/Y, spare_06_inv_1/Y,
         u_scheduler.u_load_release._252_/Y ...

The CI run of commit fdd899f, from a clean checkout with an empty HOME,
passed in 19 minutes beside the last sign-off run, with no surviving
mutant on the base.

5 Not checked
=============

The mend of the grant adds 260 cells against the limit of 250 and stands
in ``signoff/pending``, so this state is not signed off in full. No run had
``--release``. The own scripts ran at commit 23a094c and the sign-off runs
at commit fdd899f, in one build folder, so no single ``make signoff`` of
one commit made every figure. ``make spare-map``, ``make lockstep`` and
``make model`` were not run. The SRAM figures rest on the typical-only view
and are estimates.
