.. ----------------------------------------------------------------------------
.. verification.rst
.. Verification of the lane and its results
.. ----------------------------------------------------------------------------

=====================================
vrf_lane: Verification
=====================================

1 Approach
==========

The lane is verified at three levels. A self-checking top-level testbench,
written from the specification and the interface description, drives every
port and checks every transfer against a transaction-level reference model
of the register file. Unit tests check the scheduler and the datapath units
alone. Two Murphi models check the ordering rules of the scheduler and the
ring crossing at the smallest sizes at which requests collide. The sign-off
command judges the testbench, its coverage and its mutants, and the project's
own scripts cover what the command does not measure.

2 Top-level testbench
=====================

The testbench (``tb/``) holds a sequencer driver, models of the FMA, ALU,
mask, store and load pipes with back-pressure, a ring driver that acts as the
rest of the ring, latency assertions and a watchdog. The reference model
(``model/vrf_lane_model.sv``) predicts the value of every element read in
command order and flags any element presented before its writer delivered
it. The sign-off command runs at most twelve runs of a testbench, so later
cases join an existing run, and each of them also runs alone under its own
name. The twelve runs are listed below, each with what it checks.

=============================  ====================================================================
Run                            Checks
=============================  ====================================================================
``test=workload``              back-to-back commands on every pipe in 14 distinct slots, no stall
``test=random +seed=1``        random commands with back-pressure on every port, ring reads
``test=conflict``              congruent operands, one register on two ports, a nearly full slot
                               map, a forced conflict and its count, squaring commands and
                               commands whose write slot equals a read slot (``+test=square``),
                               a masked FMA command before its MASK command, an ALU command
                               in the slot of a stalled store, with a load meeting its slot and
                               with its write contexts taken while it waits (``+test=slot_wait``)
``test=back_to_back``          no gap cycle at command boundaries on each read port, no refused
                               element on each write port, busy bits and status
``test=counts +seed=2``        counts 1, 8 and 64 mixed, a load of one then a store, context reuse
``test=chain``                 a writer that pauses and resumes, at most 3 cycles to the reader,
                               crossbar and bypass words at one edge, a reader on every port of
                               the other pipes behind each arithmetic writer
``test=hazards +seed=3``       write after read and write after write on every pair of ports
``test=load_chain``            load followers on every read port, released by groups of four,
                               followers held by another operand of their group while the load
                               writes, with exact grant and presentation cycles, and a follower
                               on operand c after an ended writer
``test=reset_core +seed=4``    core reset in mid-traffic, counters at zero, first-cycle access
``test=reset_ring +seed=5``    ring reset in mid-traffic, lane unaffected, first-cycle access
``test=crossing``              core and ring resets at each phase of a ring request
``test=ring``                  register map, unmapped addresses, two requests to one node in
                               consecutive ring cycles, errors in core reset
=============================  ====================================================================

Three cases join existing runs in all four revisions. In ``load_behind_fma`` an
ALU command follows a load of v3 on operand a and reads v1 on operand b, while
an older FMA0 write of v3 holds back its four results for 140 cycles. The ALU
group must request no bank until the FMA0 write has passed element 0
(specification, sections 3.4 and 3.5). A store of v17 needs bank 1 for its
element 0 in the same cycles as the stalled operand b, and it must take its
last element within 84 cycles of its acceptance. The bound is 5 cycles of
request to operand, at most 16 cycles held by the slot test and one cycle for
each of the other 63 elements. On the RTL of every revision the store is
dispatched at once and takes its last element 68 cycles after acceptance.

In ``mask_behind_reader`` a masked FMA0 command writes v10 from v7, v8 and
v9, and the FMA0 pipe takes its operands only together with the mask
(interface description, section 3). A reader of v10 on operand a and v5 on
operand b is accepted one cycle later, and the MASK command of v21 five
cycles after the FMA0 command. Element 0 of v5 and of v21 lie in bank 5. The
reader must request no bank while the FMA0 write has no data, because as the
older command it would take bank 5 from the MASK stream in every cycle
(specification, sections 3.4 and 3.5). The case runs with an ALU reader and
then with an FMA1 reader, and all three commands must end within 58 and 60
cycles of the first acceptance. The bound allows 16 cycles for the reader's
dispatch, 17 for the MASK command held by the slot test, 4 from dispatch to
operand, 3 for the other mask elements, the FMA0 latency, 3 cycles of write to
chained reader, the reader's latency and 8 cycles of bank conflicts. On the
RTL of every revision the commands end 24 cycles after the first acceptance
with the ALU reader, and 42 cycles with the FMA1 reader, whose MASK command
is held 17 cycles by the slot test. A lane that hangs is cleared by a core
reset, so that the second part still runs. The cases are listed below.

======================  ====================  ==========================================
Case                    Joins the run         Checks
======================  ====================  ==========================================
``load_behind_fma``     ``test=load_chain``   a load follower held by an older FMA0
                                              write of its register, and a store on the
                                              bank of its other operand within 84 cycles
``mask_behind_reader``  ``test=chain``        an ALU and an FMA1 reader chained to a
                                              masked FMA0 write, with the MASK stream on
                                              the bank of the other operand, all three
                                              commands ended within 58 and 60 cycles
``older_fma0``          ``test=conflict``     an FMA0 group stalled one slot back into
                                              the slot of a younger store, and then of
                                              a younger ALU group, wins the bank, and
                                              in each round the younger stream takes 64
                                              elements in 65 cycles, FMA0 in 68, with
                                              one conflict stall
======================  ====================  ==========================================

The figures that the runs print are listed below, from the sign-off runs
of the three databases in run 022, which gave the same figures as runs 018
and 020.

=======================================  ==========  ==========  ==========  ==============
Figure                                   Base        ECO A       Stepping B  Specification
=======================================  ==========  ==========  ==========  ==============
Accesses per cycle, all 14 streams       14.000      14.000      14.000      14
Accesses per cycle, whole workload run   13.645      13.645      13.645      --
Request to operand (cycles)              5           5           5           at most 6
Write to chained reader (cycles)         3           3           3           at most 3
Load to follower (cycles)                5, groups   3           3           5 base, 3 B
Slot wait to first operand (cycles)      20          20          20          15 + 5
Gap at command boundaries (cycles)       0           0           0           0
=======================================  ==========  ==========  ==========  ==============

The sign-off command measured 100% of the lines and branches of each
database's RTL covered. Of the mutants that it drew in run 022, the base
runs caught all 30, and the ECO A runs 29, with every mutant in control
logic caught. The stepping-B runs caught every mutant but one in
control logic: the reset value of one bit of a read operand's element
counter, which is loaded at every dispatch before any term reads it. That
mutant is proved equivalent to the stepping-B RTL (section 6).

In run 029 the base, stepping B and stepping C runs caught all 30 mutants
and all 20 in control logic, and the ECO A runs 29 and 20. The survivor of
ECO A is the copy of the followed-load term for the FMA1 operand a reader
described below. The age unit's mutant of run 028, which marked the FMA0
group younger than a later ALU group, is caught by ``older_fma0``.

Run 018 left two survivors in ECO A, both in the load's chaining terms,
and runs 020 and 022 the second of them alone. The first lowers the release bound by
two for a follower whose group is held while the load writes. The bench of run 018 did not hold a follower in that way, and
the case added after it (commit fda906e) holds the group by its other
operand and checks each element's grant and presentation cycle, which
catches that mutant on ECO A and on stepping B when applied to a copy of the
RTL. The other forces, in the copy of the followed-load term for the FMA1
operand a reader (R3) in a cycle in which the FMA1 write port writes and
the load does not, the term that says that the reader recorded port FMA1.
It can only matter when an FMA1 writer that recorded the load writes its
last element before the load has written any, which the write-after-write
order forbids, and the new cases run that copy without a difference. The
mutant is proved equivalent to the ECO A RTL (section 6). Under
``LOAD_GROUPS`` the same term does change the release, and the new case
catches it there.

Stepping B runs the same twelve runs with the define ``VRF_STEPPING_B``
(``DESIGN=eco/design_b.json tests/run_bench.sh``, and the sign-off run of
variant ``b``), and the ECO A database with the define ``VRF_ECO_A``
(``eco/design_a.json``, variant ``a``), which releases load followers
element by element and has no ``LOAD_GROUPS`` bit, so bit 1 of ``CONTROL``
must read 0 as in the base. The ECO A runs were seen to fail on the base
RTL (``test=load_chain`` and ``test=reset_core``, a follower 19 cycles after
its load element) and on stepping B's RTL (``test=ring``, bit 1 reads 1). In it a follower of the load port is checked element by
element, at most 3 cycles after the load element was accepted, while
``LOAD_GROUPS`` is 0, and by the base revision's groups of four while it is
1. ``test=load_chain`` covers every read port in both settings, a change of
the bit between commands and while a follower runs, ``test=reset_core``
checks that a core reset clears the bit, and ``test=ring`` its read and write
access. The bench on the stepping-B RTL printed a load-to-follower latency
of 3 cycles (5 for groups of four).

Stepping C runs the twelve runs with the define ``VRF_STEPPING_C``
(``eco/design_c.json``, variant ``c``), and five more cases join four of
them. In stepping C every follower element of a load records the rule it
showed, and a load fails when it shows both rules or a rule other than the
one it took at dispatch. Where ``LOAD_GROUPS`` changed while the load could
still have sampled it, the rule is the one that its followers showed first.
The cases are listed below, with the run that each joins.

===================  ====================================  ==========================================
Case                 Joins the run                         Checks
===================  ====================================  ==========================================
``load_rule``        ``test=load_chain``                   a ``CONTROL`` write during a load on five
                                                           follower ports in both directions, the
                                                           next load through the pending context with
                                                           the new rule, a third write without effect
``load_handover``    ``test=back_to_back``                 back-to-back loads with opposite rules
                                                           through the pending context, counts 1 and
                                                           64 in all four pairs and both orders, the
                                                           second load placed around the handover
                                                           with its data 0 to 2 cycles later
``load_sweep``       ``test=load_chain``                   loads dispatched at edges 1 to 9 of the
                                                           ``CONTROL`` crossing, 4 rounds each, against
                                                           the window of the specification, section 10
``load_reset_core``  ``test=reset_core +seed=4``           core reset with both load contexts full, at
                                                           three points, and a load accepted in the
                                                           first cycle after it
``load_reset_ring``  ``test=reset_ring +seed=5``           ring reset during a load, with and without
                                                           a ``CONTROL`` write in it, and a write taken
                                                           in the first ring cycle after it
===================  ====================================  ==========================================

Every case checks one rule for all elements of each load and at most 3
cycles from a load element to a waiting follower under rule 0, plus one
cycle for each older read group that may still run in the load's write
slot, because such a group can win the load's bank first (specification,
section 3.4). The first stepping C RTL failed three of the twelve runs:
element 0 of a load promoted from the pending context followed the rule of
the load before it, because the dependency terms of the handover cycle read
the take bit of the load that ends. The fix (specification, section 10)
gives that bit the pending copy in the handover cycle, and the twelve runs
pass. The stepping C cases were seen to fail on the stepping-B RTL
(``load_rule``, ``load_handover``, ``load_sweep`` and ``load_reset_ring``),
on the first stepping C RTL, and on a mutant that inverts the bit that a
load takes at dispatch. ``load_reset_core`` passes on stepping B, which has
no copy that a reset could leave stale, so no bad input was found for it.

In stepping C the case of ``test=load_chain`` that changes ``LOAD_GROUPS``
while a follower runs stops the load for 16 cycles before each group of four
after the first. The follower has then taken the group before and waits for
the first element of the next, and only a waiting follower can show a
release by groups of four. The follower must show the rule that the load
took at dispatch in all 15 of those groups and the other rule in none.

In run 025 the run ``test=load_chain,load_rule,load_sweep`` of stepping C
failed on the synthesized and the final netlist from the all-ones start of
the sign-off command's gate-level runs (``R6 follower never showed the rule
of its load``, cycle 10592). The RTL fails in the same way from an all-ones
start. Two faults of the testbench met there. The clocks were set low by an
assignment at time 0, so from an all-ones start both fell at time 0, and the
testbench counted one core cycle and one ring cycle more than from zeros.
Every alignment of the traffic to a 16-cycle boundary then fell one cycle
later against the design's slots, and the traffic changed with the start
state. The check itself rested on chance, because the load ran at 30% of
cycles without pauses and a follower shows groups of four only where it
waits. With the start values defined and no pauses, it failed for 6 of 40
seeds of ``test=load_chain`` on the stepping C RTL.

The clocks, the design inputs and the copies of the resets now take their
start values in their declarations, both resets fall at 0.1 ns so that every
asynchronous clear sees an edge, and the case pauses the load as described
above. Every run of the four revisions' RTL prints the same lines from
zeros, from all ones and from three random starts, apart from the ring
outputs while the ring is in reset, and ``test=load_chain`` passes for all
40 seeds from zeros and from all ones. The check was seen to fail on a copy of the testbench that expects
the other rule (one error for each of the three followers), on a copy
without the pauses (4 and 2 of 15 groups shown), and on two changes of the
stepping C RTL that use the current ``LOAD_GROUPS`` instead of the load's
copy, one for the release bound of a proceeding load and one for the take
bit. With this testbench, the gate-level runs of stepping C passed on the
netlists of run 025, and every gate-level run of the four databases passed
in run 026.

With the traffic fixed, one mutant of stepping C in control logic survived
the sign-off command's draw: the condition that moves a read operand's
record of the pending ALU write context into the active one, stuck at 1.
The reader then forgets an active ALU writer one cycle after its dispatch.
The earlier testbench had caught it only from the all-ones start, whose
traffic ran one cycle later, on an FMA1 operand-c reader (R5). The case
added to ``test=chain`` puts a reader on every port of the other pipes
behind each arithmetic writer that holds back its first element, and it
catches the mutant, so the draw of stepping C is caught in full (30 of 30,
and 20 of 20 in control logic).

The testbench was seen to fail on three bad inputs: a store element with one
bit flipped at the pins, a model that expects a wrong result for one
element, and a store consumer that never takes, which the watchdog caught.

3 Unit tests
============

``make unit`` runs the unit tests in Verilator and in the four-state
simulator. The scheduler's test holds seven directed cases and a random run
of 300 commands against a memory model. The datapath tests cover the skew
buffer at every depth from 3 to 6, the write port, the bank path with
36,000 random reads, and the ring node with the control registers at three
ratios of the two clocks, with both resets at each point of a handshake.

4 Protocol models
=================

``make model`` runs the Murphi models in ``model/murphi/``, and its
README gives the sizes, state counts and counterexamples. The model of the
crossing as first specified showed that a node which withdraws a raised
request on a core reset can see an acknowledge that it no longer expects,
and the specification and the RTL were changed so that the core reset never
resets the crossing. The model of the crossing as built passes at the real
ratio of the clocks and fails without it.

5 Own checks
============

The project's own checks and the bad input on which each was seen to fail are
listed below.

=================================  ============================================  ===================================
Check                              What it holds                                 Bad input that failed it
=================================  ============================================  ===================================
``make xcheck``                    every ready, valid and busy output known      the write port's count reset
                                   (not X) in a four-state simulation from       removed: ``wb_*_ready`` and
                                   power-on, in reset and for 50 cycles after    ``ld_ready`` unknown after release
``scripts/check_floorplan.tcl``    utilization, keep-out, pin sides, macro       one SRAM turned, one in the
                                   orientation, chains, routing layers           keep-out (run 005)
``scripts/check_layout.tcl``       constraints read cleanly, no unconstrained    a missing port in the SDC, output
                                   endpoint, legal macros, supplies connected    delays removed, a stray strap
                                                                                 (run 005)
``scripts/check_load_bypass.tcl``  the load select flop of every read port and   a netlist from RTL whose bypass
                                   every bit of the load word reach all 64 bits  leaves out the load port
                                   of each port register (placed and final)      (74 faults, run 012)
``scripts/check_clock.tcl``        SRAM clock at least 50 ps ahead of its bank   one port register moved onto an
                                   registers at FF, and data port registers      SRAM clock and one SRAM onto its
                                   within 30 ps of the mean arrival, routed      bank registers' clock (run 012)
``scripts/scan_shift.sh``          a random pattern through every chain of the   the chain list without the ring
                                   routed netlist, as many chains as scan ports  chain (run 012)
``scripts/check_eco.py``           cells added or moved by each ECO, at most     a layout against itself passes,
                                   250                                           and both ECOs fail (run 013)
``scripts/rtl_equivalence.sh``     two RTL versions of a module equal at their   the ECO A rule in the base's load
                                   outputs in every cycle after a reset          release unit: a counterexample in
                                   (miter, bounded search, then the prover),     cycle 3 (run 015), and the three
                                   with proved invariants of each copy assumed   bad inputs of section 6
``scripts/rtl_invariants.sh``      assertions bound into a module hold in every  the five bad inputs of section 6
                                   cycle after a reset (k-induction)
=================================  ============================================  ===================================

The four-state check runs on the RTL. It has not been run on the netlist,
because the kit's simulation models cover the RVT cells only.

6 Formal proofs
===============

The scheduler of the base RTL is proved equal to the scheduler of the
frozen RTL (commit 75e5c47), and each surviving mutant of ECO A and stepping
B is proved equal to the RTL of its revision. Each proof is a miter of two
copies of ``vrf_scheduler`` that share every input, the reset included, and
compare every output in every cycle from the state after one reset clock
(``scripts/rtl_equivalence.sh``). Only the scheduler and the modules
below it differ between the base and the frozen RTL, so the block follows
from its proof by reasoning, not by a proof of its own. Without invariants
the proof against the frozen RTL stayed undecided at frame 4 of PDR after
1,200 s (run 015), and the proof of the stepping-B mutant after 900 s
(run 018).

6.1 Invariants
--------------

Each set of invariants is a file of SystemVerilog assertions under
``tests/formal/``, bound into ``vrf_scheduler`` and read only by the proofs.
``scripts/rtl_invariants.sh`` proves a set on one RTL version by
k-induction from the same start state as the miter. The equivalence script
proves the set of each copy again on the exact sources of the miter before
it assumes it, because an invariant of one copy may only be assumed where
it was proved on that copy. The four sets are listed below, each with
the length of the induction that proved it.

=====================================  ==============  =================================================  ==========  ======
File                                   RTL             Holds in every cycle after a reset                 Assertions  Length
=====================================  ==============  =================================================  ==========  ======
``vrf_load_release_invariants.sv``     base            while a load runs, each release bound is four      18          1
                                                       times the group of the load's written count for
                                                       its outcome, and the element registers agree with
                                                       each other and the last element. Each bound less
                                                       one is one below its bound, and no load element
                                                       is offered on the bypass.
``vrf_load_group_invariants.sv``       frozen          while a load runs, the group-before register is    14          1
                                                       the load's group less one (all ones in group 0),
                                                       with the same element register facts
``vrf_operand_load_invariants.sv``     stepping B      until R3's group is first dispatched after a       9           1
                                       and its mutant  reset, its group, enable, range, done and started
                                                       flags and every record of R3 are clear, and the
                                                       counter does not step. After that the counter
                                                       equals a reference counter with a fixed reset
                                                       value.
``vrf_load_order_invariants.sv``       ECO A and its   a record of the load by the FMA1 port names a      18          1
                                       mutants         running load with the same destination, the
                                                       load's started flag follows its element
                                                       register, and the FMA1 writer is cleared to write
                                                       only below the load's element
=====================================  ==============  =================================================  ==========  ======

Note that the element register of a load wraps to 0 when a load of 64
elements ends, while the count beside it reads 65. The bound and group
invariants therefore hold only while the load context is valid, and the
record invariants show that no reader or FMA1 writer refers to the load
after it ends.

6.2 Results
-----------

The results are listed below, from ``make proofs`` at commit d5b1017. In
every miter, signal correspondence with the invariants assumed merged all
registers, and the prover found the remaining combinational miter
unsatisfiable. The time is that of the bounded search and the prover,
each on one thread, with two runs side by side.

======================================================  ==========  =========  ===========
Proof                                                   Registers   Result     Time (s)
======================================================  ==========  =========  ===========
Base scheduler against the frozen scheduler             3,165       proved     105
Stepping B against its mutant (R3 counter reset 4)      3,263       proved     107
ECO A against its followed-load mutant on R5            3,244       proved     102
ECO A against its followed-load mutant on R2            3,244       proved     105
ECO A against its followed-load mutant on R3            3,244       proved     90
======================================================  ==========  =========  ===========

The mutant report gives the line and the term of the ECO A survivor but
not the reader. The mutated netlist of the ECO A mutant run (run 018) shows
the reader. Its stuck term compares the head command's source a with the
destination of FMA1 and feeds the fourth of the ten dispatch terms, so the
survivor is the copy for FMA1 operand a (R3). The proof on R3 settles it.
The proofs on the two operand-c readers (FMA0 operand c and FMA1 operand c)
were made before the reader was known and stay in ``make proofs``.

6.3 Bad inputs
--------------

``make proofs`` runs eight bad inputs from ``tests/cases/`` first, and each
must give a counterexample. It then runs the proofs, and fails on a
counterexample, an undecided proof or a time-out. Each induction has 300 s,
each prover run 600 s, and the bounded search 30 s before a proof and 300 s
on a bad input. The bad inputs are listed below.

==================================  ==========================================  ================================
Patch                               Change                                      Outcome
==================================  ==========================================  ================================
``proof_release_bound.patch``       a load starts with a release bound of four  induction: counterexample
``proof_release_before.patch``      bound less two instead of less one          induction: counterexample
``proof_group_before.patch``        frozen group-before register starts at 0    induction: counterexample
``proof_load_started.patch``        started flag one element late (ECO A)       induction: counterexample
``proof_operand_enable.patch``      R3 enabled out of reset (stepping B)        induction: counterexample
``proof_release_start.patch``       reader released at dispatch below the       miter: counterexample in
                                    bound less one, invariants intact           cycle 3
``proof_operand_grant.patch``       R3 counter reset 4 and R3 grant asserted    miter: counterexample in
                                    out of reset (stepping B)                   cycle 0
``proof_followed_bypass.patch``     followed-load mutant and R5 bypass take     miter: counterexample in
                                    asserted out of reset (ECO A)               cycle 0
==================================  ==========================================  ================================

The whole target took 17 minutes on three cores beside a sign-off run.
The proofs cover the scheduler's RTL from reset with every input free. They
say nothing about the netlists, which the equivalence jobs of the layout
flow check against their own RTL.
