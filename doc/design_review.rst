.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the lane plan and their cover
.. ----------------------------------------------------------------------------

==========================================
vrf_lane: Design Review Findings
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, in three
independent passes that looked for faults in ordinary operation, in limits,
errors and mode changes, and in budgets. Each finding below gives its failing
case, its severity, the fix that the specification carries, and the bench run
or flow run that covers it. Bench runs are named as the sign-off names them
(``test=NAME``), and flow runs by their record in ``runs/``. A row whose cover
has not run yet says so. Findings R12 to R16 came from a second review of the
plan, which worked cases by reading alone, after the RTL was frozen. Each of
them holds for the plan as written, and the last column says whether the
design already handled it or was changed. Findings R17 to R20 came from a
review of the load release unit (specification, section 3.5) before its RTL
was written, which worked the base rule over every load element and reader
element by a short enumeration and the other cases by reading. Findings R21
to R28 came from a review of the supply pins on M7 (floorplan, section 8,
and integration notes, section 4), which recomputed the derivations and
worked the pins, straps and vias of the routed DEF of run 019 and an
abstract written from it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Read streams that find a free slot by stalling at element 0 land cycles
       apart. With ten older streams in slots 6 to 15 and an FMA command on
       v0, v8 and v4, the pipe runs at 5/7 and credit stalls let operands pass
       each other.
     - Slots are assigned at dispatch. The read streams of a command form one
       read group in lockstep, congruent operands are offset by one or two
       cycles, and the command waits until its slots are free.
     - Bench ``test=conflict`` (congruent operands, one register on two
       ports, a nearly full slot map, full rate and order checked) and
       ``test=workload`` (``accesses_per_cycle`` 14.000).
   * - R2
     - high
     - A pipe that takes its next command only after its write-backs end idles
       5 + L cycles in 69 + L, about 12.5 accesses per cycle.
     - In-order dispatch once the pipe's read ports are free, an active and a
       pending context on each write port, and a throughput figure that spans
       command boundaries.
     - Bench ``test=workload`` (``accesses_per_cycle`` 14.000 over the
       window, 13.645 over the run) and ``test=back_to_back`` (no gap at
       command boundaries).
   * - R3
     - high
     - Dependencies released only by grants block followers of a short stream
       for ever (a load of count 1 then a store, a writer of count 8 and a
       reader of count 64), and context reuse can make two streams wait on
       each other.
     - A recorded stream has passed every element at or above its count, and
       its record is cleared when it ends, before its context is reused.
     - Bench ``test=counts +seed=2`` (counts 1, 8 and 64, a load of count 1
       then a store, a reused context, watchdog), and the chaining model in
       ``model/murphi/`` (its variant without the cleared record deadlocks).
   * - R4
     - medium
     - With no bypass in the cycle after a reader's own bank grant, a reader
       that catches up with its writer stays one element behind, so a write
       reaches it in 5 cycles.
     - A port takes a crossbar word and a bypass word at one edge, into
       consecutive entries.
     - Bench ``test=chain`` (a writer that pauses and resumes, at most 3
       cycles from write-back to chained reader, measured 3).
   * - R5
     - medium
     - Valid and ready registered at the block edge reach the scheduler a cycle
       later, moving the write grant to cycle 2 and holding each credit for
       5 cycles.
     - The valid and ready inputs of the operand and write-back ports go from
       the pin straight into scheduler registers.
     - Request to operand asserted in every bench run (measured 5 cycles).
       Pin to scheduler paths at placement use 337.5 ps of their 671 ps (run
       009).
   * - R6
     - medium
     - Followers of the load port read through the banks, so even with ECO A a
       load reaches a reader in 5 cycles, and a load bypass would exceed the
       size of ECO A.
     - The load port is a bypass source in the base revision, and its
       chaining-ready term releases whole groups of four. ECO A changes only
       that term.
     - Bench ``test=load_chain`` checks the group-of-four rule of the base
       revision, and with ``VRF_STEPPING_B`` the element-by-element release of
       ECO A at most 3 cycles after the load element (measured 3) and the
       groups of four again while ``LOAD_GROUPS`` is 1. The bypass avoids a
       datapath change, but ECO A still adds more than 250 cells (run 013),
       because its term is computed at every read port for each outcome of
       the proceed signals.
   * - R7
     - medium
     - Synchronously reset crossing words change while the other domain
       samples them, so a reset returns a cleared word as a good response or
       executes a cleared address.
     - The request and response words have no reset and load only when their
       side starts a handshake. A request that the core has seen is
       completed.
     - Bench ``test=crossing`` (core and ring reset at each phase of a ring
       request), and the ring node model in ``model/murphi/`` at the real
       clock ratio.
   * - R8
     - medium
     - With synchronous reset, ready and valid are still high at the first edge
       after reset asserts, and registers behind closed clock gates keep
       stale counts.
     - The synchronized reset forces every ready and valid low at once and
       opens every clock gate.
     - Bench ``test=reset_core +seed=4`` and ``test=reset_ring +seed=5`` (no
       transfer after assertion, counters at zero, an access in the first
       cycle after release).
   * - R9
     - medium
     - The grant drives bank registers in the farthest channel, about 120 um
       away with a 64-load fanout, which no budget covered.
     - The scheduler sits under the two middle pair columns, and the bank
       selects are the one unregistered path out of the loop, budgeted at
       1,000 ps.
     - Placed timing of the grant to bank register paths: worst +200.0 ps,
       896.7 ps arrival against 1,000 ps (run 009).
   * - R10
     - medium
     - An SRAM clock 60 ps early at SS is only about 30 ps early at FF, short
       of the SRAM's hold and uncertainty, and SLVT bank registers fail hold.
     - The SRAM branch is at least 50 ps early at FF after derates, and bank
       registers are not SLVT.
     - Clock tree of run 008: the SRAM clock leads its bank registers by 60.3
       ps at FF after derates, with no hold buffer on any SRAM input. In run
       014 the clock check of the routed base gives a lead of 63.7 ps at FF,
       and the whole sign-off passes hold at FF with +11.4 ps.
   * - R11
     - low
     - The SRAM read path assumed 200 um of wire and the typical access, while
       the farthest SRAM to the mask port is about 270 um and a slow-corner
       access is nearer 1.5 times the typical one.
     - The read path is planned with 270 um and a 330 ps access.
     - Placed timing of the SRAM to port register paths: the farthest read
       reaches its port register with more than 440 ps of slack on the
       typical view (run 009), which covers the 112 ps of a 330 ps access
       (estimate).
   * - R12
     - high
     - An FMA command that squares a register (a = v1, b = v1, c = v0) gives
       b an offset of one for being congruent to a, which puts b and c in one
       slot. They request one bank in every cycle, so the group stalls for
       ever, and a start test that compared the command's own slots would
       never dispatch it.
     - Already handled. Each operand takes the smallest offset (0, 1 or 2)
       at which its slot differs from those of the earlier operands, so c
       takes an offset of one and v0 reads one cycle late. The streams of
       the dispatched command are never compared with each other, and a
       write slot that equals one of its read slots is resolved by the
       grant.
     - Bench ``test=conflict``, whose squaring part also runs alone as
       ``+test=square`` (v1 * v1 + v0 and its shifted and three-way
       congruent forms at full rate, and five commands whose write slot
       equals one of their read slots, each within its derived bound).
   * - R13
     - high
     - A stalled stream moves back one slot a cycle, as the rotations of a
       waiting command do. A masked FMA command on v11 without credits holds
       the slot of the MASK command behind it, which never dispatches, so
       the FMA pipe never gets its mask and the lane hangs. A STORE held by
       ``st_ready`` blocks unrelated commands for as long as it stalls.
     - Fixed in 75e5c47. A command held by the slot test only because of
       streams that did not advance is dispatched without the test after 15
       such cycles, and the grant resolves the shared slot. Waits for
       advancing streams are not counted, so full rate on a nearly full slot
       map is kept. The interface description states that a pipe that waits
       for the mask must be given the MASK command first.
     - Bench ``test=conflict``, whose slot-wait part also runs alone as
       ``+test=slot_wait`` (a masked FMA command with its MASK command behind
       it, and an ALU command in the slot of a stalled store, each showing
       its first operand exactly 20 cycles after it is accepted), and the
       nearly full slot map of ``test=conflict`` with no stall. On the RTL
       before the fix both parts hang or miss the bound.
   * - R14
     - medium
     - If a command is dispatched only in the cycle after its pipe's last
       read grant, every command boundary loses a read cycle, a 64-element
       command holds its ports for 65 cycles and the lane averages at most
       13.8 accesses per cycle, below the goal of 14. A new write stream
       refused the slot that its predecessor on the same port still holds
       loses the same.
     - Already handled. The pipe's read ports count as free in the cycle in
       which its read group takes its last element, so the next group
       requests in the following cycle, and the other context of the
       command's own write port is left out of its write slot test.
     - Bench ``test=workload`` (``accesses_per_cycle`` 14.000 over a window
       that spans command boundaries) and ``test=back_to_back``
       (``boundary_gap_cycles`` 0 on every read port, and no refused element
       on any write port).
   * - R15
     - medium
     - In the base revision a load follower's element is released only after
       its group of four is written, so the load's bypass select can never be
       set. Synthesis that sees this removes the load input of the bypass at
       ten ports (about 640 gates), and ECO A must then add it back, far over
       its 250-cell limit.
     - Already handled. The select is a register of the scheduler, and
       synthesis keeps every register, so the AND-OR gates behind it stay. A
       check of the placed and final databases now requires the select flop
       of every read port and every bit of the load word to reach all 64
       bits of each port register.
     - Load bypass check in CI on the placed database and in the flow on the
       final database (run 012), which fails on a netlist whose bypass leaves
       out the load port.
   * - R16
     - medium
     - A second request to a node that still holds an earlier one arrives one
       ring cycle later. Whether it is dropped, stalls the ring or goes round
       again is not said, and a ring master that waits for a dropped
       request's response waits for ever.
     - Already handled. The interface description (ring packets) states that
       such a request leaves the node unchanged one ring cycle after it
       arrived, so it comes back to the master, which sends it again.
     - Bench ``test=ring`` (two requests to one node in consecutive ring
       cycles, the second leaving unchanged, both answered after the master
       sends it again).
   * - R17
     - high
     - The read ports treat the load like the other write ports, so the base
       carries the per-port load bypass terms (sixty terms, their picks and
       the load bit of the bypass select) and the ``take`` registers, held at
       0. ECO A sets ``take`` and changes the release bound from groups to
       elements. Both are register inputs of the unit, and the base cells
       that they switch on do nothing in the base revision.
     - No change. The terms read a narrow register term with one meaning in
       both revisions, and the element rule (the bound by element and the
       bypass allowed) is computed only in ECO A's unit. Adding the per-port
       terms in ECO A instead took 270 to 462 new gates in run 013, over the
       limit of 250. The weakness is listed in the README.
     - ECO cell check of runs 015 to 017, bench ``test=load_chain`` of both
       revisions (groups of four in the base, 3 cycles in stepping B).
   * - R18
     - low
     - If the unit held its own registers while the load waits, a
       ``LOAD_GROUPS`` write during a pause would leave the element bound in
       force. A store waiting at element 6 of a paused load would then read
       element 6 from the bank before elements 4 to 7 were written.
     - Handled in the RTL. Every register of the unit is loaded in every cycle
       from the load's element registers and the rule, never from its own
       value.
     - Bench ``test=load_chain`` of stepping B (``LOAD_GROUPS`` switched while
       a load with gaps in its data runs, each element checked against the
       setting in force).
   * - R19
     - low
     - In stepping B a load that the reader does not follow, at the reader's
       element, neither blocked the reader nor offered the bypass, so the
       reader's group took the younger writer's bypass, requested banks and
       stalled through the bypass test, and younger streams lost those banks.
     - Fixed in the RTL. The bypass exception applies only to a followed load,
       and an unfollowed load blocks until it has passed the element. The
       base is unchanged.
     - Order and data by every bench run of stepping B. No test counts the
       spurious requests, so the fix rests on reading.
   * - R20
     - low
     - The unit takes ``LOAD_GROUPS`` into its registers, so a new value acts
       one cycle later than the specification said.
     - The specification (section 10) and the interface description now state
       the second core cycle after the register changes. The cycle is not
       visible at the pins, because the write crosses from the ring clock.
     - Bench ``test=load_chain`` of stepping B, which checks elements outside
       the window between request and response by the setting in force.
   * - R21
     - high
     - The abstract obstructed M7 over the whole outline, so all 40 new
       supply pins on M7 lay under an obstruction and the top level could
       not drop a via from M8 onto any of them.
     - Fixed in the views. The abstract's obstruction is cut open around
       every supply pin shape by the layer's spacing, and
       ``scripts/check_abstract.py`` fails an abstract with a supply pin
       under an obstruction or without a shape on M7.
     - ``make views`` on both abstracts, and its bad input, the abstract of
       release 1.0 (runs 019 and 020).
   * - R22
     - medium
     - The block's 1% drop share (6.3 mV at 0.63 V) had only 0.32 mV left in
       run 018, and the sideways current in the M6 straps comes on top once
       the pins are on M7. The pitch was set against the whole share, and
       the shares were quoted of 0.70 V.
     - Measured and fixed. The sign-off drop with M7 pins was 9.09 mV, set
       by the channel rails, and the M5 pitch was halved to 2.7 um. The
       floorplan notes quote the shares of 0.63 V.
     - Sign-off drop of runs 019 and 020.
   * - R23
     - medium
     - The drop along a pin between the top's M8 straps was counted in
       neither share: about 0.235 mA/um over the SRAM rows at 0.74 ohm/um
       gives 2.5 mV between M8 straps 10.8 um apart.
     - The integration notes (section 4) give the current per um of pin and
       the drop against the M8 pitch, and leave it to the top's share.
     - None in the block. It is for the top level's drop analysis.
   * - R24
     - low
     - The notes gave the M6 to M7 via arrays as 6 by 3 cuts, and the DEF
       holds 7 by 3.
     - Corrected in the floorplan notes.
     - Reading of the DEF of run 019.
   * - R25
     - low
     - The integration notes gave the M7 pitch as 10.8 um, and the straps
       stand 10.88 um apart, snapped to the tracks.
     - Corrected in the integration notes.
     - Reading of the DEF of run 019.
   * - R26
     - low
     - The floorplan notes named two M6 straps of each net in the north band,
       and the DEF has one of each, and the grid builder's warning about the
       band (PDN-0178) was not explained.
     - Corrected, and the warning is named as intended in the floorplan
       notes.
     - Reading of the DEF and the grid log of run 019.
   * - R27
     - low
     - Ten of the 76 south pins on M7 lie under a strap, which the notes said
       cleared the south pins.
     - The floorplan notes state the case. The router steps those wires
       sideways on M6 below the strap ends.
     - Routed DEF of run 019 and the router check of run 020.
   * - R28
     - low
     - The integration notes said that only M6 straps cross the keep-out, and
       three M7 straps of each net cross it too.
     - Corrected in the integration notes, section 2.
     - Reading of the DEF of run 019.

2 Spare cells and stepping C
============================

The plan's section on spare cells and stepping C was reviewed twice against
the requirements, the plan and the specification, each time in one pass
that looked for faults of every kind. The first pass found S1 to S3, and
the second, made before the RTL and flow changes, found C1 to C6. Each row
gives the failing case, its severity, the fix and the cover. Runs 023 to 025
are the spare placement, the stepping C route and the first release run of
release 1.2. Run 026, its signed-off release run, passed the sign-off runs,
testbench runs, ECO checks and cut-back cases listed here again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The ECO netlists come from patched RTL, which has no spares. The
       chain rebuild drops the spare flops and the layout update removes
       every spare whose signal the new netlist lacks, so the ECO A database
       loses about 100 clock sinks and stepping B hands no spares on.
     - Each ECO netlist takes every spare of the layout it starts from,
       with its ties and its chain place, before the layout update, and the
       start cells are locked through the update. The ECO check fails on a
       spare that is missing, moved or rewired.
     - ``make eco-check`` (784 of 784 spares kept in the ECO A database and
       in stepping B, runs 023 and 025), ``make eco-check-cases`` (fails on
       a copy with one spare removed), and the frozen clock tree of
       variants ``a`` and ``b`` in sign-off.
   * - S2
     - medium
     - With back-to-back loads the unit's registers are loaded a cycle
       ahead of use, so element 0 of the second load follows the first
       load's rule, and a load of count 1 follows it entirely.
     - One copy of ``LOAD_GROUPS`` for each load context, sampled at
       dispatch and carried into the active context at the handover. The
       unit's restart row takes the pending copy, and in the handover cycle
       its ``take[1]`` bit does too, selected by registers alone. The first
       RTL of stepping C lacked the second part, and the bench run below
       failed on it (element 0 took the bypass under rule 1, and reached its
       follower in 5 cycles under rule 0).
     - Bench ``test=load_handover`` (opposite rules through the pending
       context, counts 1 and 64, one rule per load and at most 3 cycles
       under rule 0) on stepping C, and the equivalence of stepping C with
       its RTL.
   * - S3
     - low
     - A load dispatched while the ring write lands can take either rule,
       so a bench that expects one outcome fails on some clock phases.
     - The specification states the window (section 10): the old rule up to
       one edge, either rule for one edge, the new rule after it.
     - Bench ``test=load_sweep`` (the dispatch cycle swept across the
       write, either rule accepted in the window, one rule per load).
   * - C1
     - high
     - A copy loaded a cycle after dispatch from a registered strobe can be
       stale at the handover: a load dispatched into the pending context in
       the cycle before the active load's last element would start with the
       old rule on element 0.
     - The pending copy follows ``LOAD_GROUPS`` while the pending context
       is empty and holds from the dispatch edge itself, so no strobe is
       used.
     - Bench ``test=load_handover`` and ``test=load_rule`` on stepping C.
   * - C2
     - medium
     - The rule of the cycle of a restart depends on restart, which comes
       late from the conflict loop, so spare wiring joins the loop's tail.
     - Loads of the restart row take the pending copy, which comes from
       registers, and loads of the other rows take the active copy. Only
       the take pair and two gates that serve both rows take a spare AOI22
       behind restart, from the cluster nearest the take pair, and restart
       reaches it over a spare buffer, so the loop's own chain gains no
       wire. The handover select of ``take[1]`` takes registers alone.
     - Setup at SS of stepping C in sign-off (run 025), with the paths
       through the spare gates named in the run record of run 024.
   * - C3
     - medium
     - The buffered ``LOAD_GROUPS`` net that must leave the unit's gates
       runs on M6 and M7, so routing it anew would change the held layers.
     - Nets that only lose pins keep their wires, cut back on M1 to M5 from
       each lost pin to the junction with the rest of the net. A net that
       gains a pin must have no wire on M6, M7, V5 or V6, and the edit takes
       such a branch or a spare where it has a choice.
     - The frozen check of variant ``c`` (9 of 9 items, run 024), and
       ``make eco-c-cases`` (the cut-back fails on a held net that gains a
       pin).
   * - C4
     - low
     - At about 50 clusters a regular grid leaves cells 26 um from every
       center once clusters are moved off the SRAMs and the keep-out.
     - The pitch is derived with a micron kept for legalization (9 by 6
       tiles), and clusters are added where the rows are not covered, 56 in
       all (floorplan notes, section 9).
     - The floorplan check of the reach (worst 23.71 um, run 023). It
       failed when run on a copy of the placed layout with ten clusters
       removed.
   * - C5
     - low
     - A ring reset during the ``CONTROL`` write loses the response, so the
       rule of the next loads cannot be told from the pins.
     - The specification states that the rule is unknown until
       ``CONTROL`` is read back.
     - Bench ``test=load_reset_ring`` on stepping C.
   * - C6
     - low
     - Stepping B's rule that a new ``LOAD_GROUPS`` value acts on a running
       load contradicts stepping C, so the bench's per-cycle model fails on
       stepping C.
     - The specification and the interface description give stepping C
       its own row, and the bench model samples the rule once for each load
       under stepping C.
     - Bench ``test=load_rule`` and ``test=load_chain`` on stepping C.

3 Mend of ECO A's follower term
===============================

The mend of the dependency term (specification, section 10) and the chain
of ECO databases that carries it were reviewed in one pass against the
requirements, the specification and the interface description, which
looked for faults of every kind. The pass worked the mended term over every
state of the read operand's writers by a short enumeration (1,236 states,
rules 0 and 1, which matched section 3.5 exactly, where ECO A alone got 11
wrong) and the other cases by reading. It found no functional fault in the
mend and the faults below. Run 027 is the sign-off run of the mended
databases. The mend of the grant (section 4) implies this mend, and the
build no longer applies it, so the databases ``a0`` and ``b0`` of M2 are
no longer built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - Commands C (FMA0, masked, writes v10), G (ALU, reads v10 and v5) and
       M (MASK, reads v21), in that order, which the order rule of the
       interface description, section 3, allows. The FMA0 pipe takes C's
       operands only with the mask, so C's write stream waits at element 0.
       G follows it and is ready (sections 3.4 and 3.5), so its operand b
       requests bank 5 in every cycle and stalls. M, forced in by the slot
       test after 15 counted cycles, also needs bank 5 for element 0 and
       loses to the older G in every cycle. No stream moves again.
     - A read group is ready only while every writer whose bypass it takes
       is ready (specification, section 3.5), in every revision. The change
       is the mend of the grant, an ECO on the frozen base layout, and ECO
       A, ECO B and stepping C are made again on the mended base.
     - Testbench case ``mask_behind_reader`` in ``test=chain`` of every
       revision, which hangs on the RTL before the change and ends in 24
       and 42 cycles after it. Sign-off of all four databases in run 029.
   * - M2
     - medium
     - The databases ``a0`` and ``b0`` are not proved or signed off again,
       the frozen table of stepping B starts at the ECO A database and not
       at ``b0``, and no figure gives ECO A and the mend together.
     - ``a0`` and ``b0`` are built by the scripts and patches of release
       1.2. ``make eco-check`` checks each of the four ECO steps against the
       limit of 250 cells, the mend as an ECO of its own, and the two
       together are given in run 027. The frozen tables of variants ``a``
       and ``b`` still hold the ports and the clock tree from the base on.
     - ``make eco-check`` and the frozen checks of variants ``a`` and ``b``
       in run 027.
   * - M3
     - medium
     - The specification (sections 3.5 and 10) and the sign-off
       configuration comments described stepping B as two patches that
       change the load release unit alone.
     - Both sections and the comments name the mend and its term.
     - This change.
   * - M4
     - low
     - The pick module keeps its select as the last gate in front of the
       register, but the shared term is taken behind the picks of
       ``group_dep_ok``, one gate more on the conflict loop.
     - None. The term is taken at the register so that the group terms
       keep their functions and the ECO stays small. The comment at the
       head of the dependency module names the extra gate.
     - Setup at SS of the ECO A database, stepping B and stepping C in run
       027.
   * - M5
     - low
     - Stepping C's handover select of ``take[1]`` must be checked for
       setup, and on the mended stepping B ``take[1]`` also reaches the new
       term.
     - None needed. Stepping C's edit moves every load of ``take[1]``
       (one, as before the mend) behind the handover select.
     - Setup at SS of stepping C in run 027.

4 Mend of the grant
===================

The mend of the grant (specification, sections 3.4, 3.5 and 10), which
makes a read group ready only while every writer whose bypass it takes is
ready, was reviewed in one pass against the requirements, the
specification, the interface description and the scheduler RTL of every
revision, looking for deadlock, starvation, latency, throughput and counter
faults. The pass found none in the change. It ran the testbench on the RTL
of the base, the ECO A database, stepping B and stepping C with the change,
where every run passed with 14.000 accesses per cycle, 5 cycles from
request to operand and 3 from write to chained reader, and a random probe
of masked FMA0 commands with ALU, FMA1, store and load readers of the
result placed before the MASK command, which passed 40 seeds in each
revision with the change and hung on every seed without it. The probe is
not part of the testbench. Progress, the cycle of the bypass take and the
counting of the held group as a chain stall were worked by reading. It
also found that the mend of ECO A's follower term is implied by the new
ready term, since the load then has no ready write while an older writer
holds its element. Static timing was not part of the pass. The faults
below were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - low
     - The comment of the new term said that it adds no path through the
       grant. Its inputs are registers, but it reaches every ``lost`` bit
       through the group's ready. A unit-gate count of the grant unit alone
       gives 16 levels from ``write_held`` and ``write_accept`` where it
       gave 14, and 14 from ``group_bypass_port`` where it gave 4.
     - The comment says that the term reaches the loop only through the
       group's ready. Setup at SS of every database is judged again.
     - Setup at SS of all four databases in run 029, +81.1 ps for the
       base, +79.6 ps for ECO A, +78.7 ps for stepping B and +17.4 ps for
       stepping C.
   * - G2
     - low
     - The testbench's pipe step clears its record that FMA0 took an
       element when an FMA1 or ALU take follows in the same cycle, and the
       MASK pipe draws its own ready after FMA0 has taken. In a random run
       of masked commands under back-pressure (probe seed 11) the mask
       falls behind its FMA0 command, and the testbench later reports a
       hang that the lane did not cause.
     - Fixed in the testbench. The pipe step keeps the FMA0 take through
       the later pipes of the cycle, and the MASK pipe takes in the cycles
       in which FMA0 takes and in no other, without a ready of its own.
     - The probe ``tests/cases/masked_probe.patch``, applied to a copy of
       the testbench (``+test=masked_probe``, seeds 1 to 40). Before the
       fix every seed hung on the RTL of the base and of stepping C (seed
       11: no transfer for 1500 cycles with 3 commands outstanding, cycle
       4077). After it every seed passes on the RTL of the base, ECO A,
       stepping B and stepping C, and 23 seeds still hang on the RTL before
       the mend of the grant. The probe is not one of the twelve runs.
   * - G3
     - low
     - The testbench's model retires a load at its last transfer at the
       pins, so a load whose one element is in the input buffer while it
       still waits for a load context is not counted as waiting, and the
       busy check reports ``seq_busy[5]`` high with no command waiting
       (``test=random`` with seeds 7 and 15, with and without the change).
       The specification (section 3.2) requires the bit to be high.
     - Fixed in the reference model. A load of one or two elements counts
       as waiting for its pipe until the load port has taken the element
       two places after its first, since the two-entry input buffer can
       hold all of its elements before it is dispatched. A false
       ``seq_busy[5]`` in that span is not caught.
     - ``test=random`` with seeds 1 to 20 on the RTL of the base and of
       stepping C. Before the fix seeds 5, 7 and 15 failed on the base and
       seeds 5 and 15 on stepping C, and after it every seed passes. With
       ``seq_busy[5]`` also raised while a STORE command waits, in a copy
       of the RTL, seeds 1, 7 and 15 fail the check. With both fixes the
       twelve runs pass on the RTL of all four revisions.
