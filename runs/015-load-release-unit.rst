..
   ----------------------------------------------------------------------------
   015-load-release-unit.rst
   Base rebuilt with the load release unit
   ----------------------------------------------------------------------------

===========================================
015 Base rebuilt with the load release unit
===========================================

1 Cause
=======

Both ECOs of run 014 missed the limit of 250 added or moved cells by more
than twice (ECO A 593 and 98, ECO B 691 and 177). The base computed the
load's group-of-four rule in each of the sixty per-port, per-outcome places
of the dependency logic, so every change of the rule landed sixty times,
and ECO A let synthesis remove the group logic that ECO B then rebuilt.

2 Change
========

Commit f4bdebb moves the rule into the load release unit of the scheduler
(specification, section 3.5). The unit holds 32 registers, loaded every
cycle from the load's element registers: for each outcome of the load's
proceed, the release bound, the bound less one, and a bit that allows the
load's next element to be taken from the bypass. The read ports compare
their elements with the bound and treat the load's bypass as that of the
other write ports. The structure was reviewed before the RTL was written
(R17 to R20 of the review table), and R19 was fixed in the same commit.

The new base keeps its behaviour at the pins. The checker's proof of the
new RTL against the frozen RTL (mode ``reset``, on the whole block and on
the scheduler alone) ended undecided at its budget both times, and the
sequential proof of section 4 stands in for it.

The first layout of the new RTL (commit 2151946, build folder
``build/flow``) signed off its slack check with hold at FF of +2.7 ps, on
the path from ``scan_in[3]`` to the first flop of a chain, against +11.4 ps
in run 014.

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint: u_csr.count_high[30]$_SDFF_PP0_
                                           0.0027   slack (MET)

The flow's own report after detailed routing gave -0.5 ps at FF, because
routing had taken about 10 ps from the port paths since the last hold
repair at global route. Commit f1e9d46 repairs hold once more on the
extracted wires at both corners, aiming at 15 ps, and routes only the
changed nets again (``flow/route_post.tcl``).

3 Result
========

The base was built again with that repair (flow of commit 84c1fa5, build
folder ``build_dev/flow``, 8 threads). The repair added 495 hold buffers and
took the flow's hold at FF from +6.3 ps to +15.0 ps, with setup at SS
unchanged at +78.3 ps. The figures are listed below against the frozen RTL
of run 014.

=======================================  ===============  ===============
Figure                                   Run 014          Run 015
=======================================  ===============  ===============
Synthesized cells                        41,509           41,424
Registers                                8,667            8,693
Placed setup, SS (ps)                    --               +68.0
Utilization after the tree               45.7%            45.8%
Hold buffers after routing               --               1,972
Routed setup, SS, flow (ps)              --               +78.1
Routed hold, FF, flow (ps)               --               +10.3
Sign-off setup, SS (ps)                  +63.9            +87.2
Sign-off hold, FF (ps)                   +11.4            +13.7
Data port registers from mean, SS/FF     23.6 / 12.7      25.3 / 15.0
SRAM lead over bank registers, FF (ps)   63.7             59.4
Scan chains shifted                      21 of 21         21 of 21
=======================================  ===============  ===============

The sign-off figures come from the release run (run 018), which rebuilt the
same database from a clean checkout and gave SIGNOFF PASS for the base.
Setup at SS rose by 23 ps over run 014, and hold at FF by 2.3 ps, while the
sign-off command's port register skew rose from 39.6 to 44.3 ps (bar
58.8 ps) and the static IR drop from 0.67% to 0.85%.

4 Equivalence with the frozen RTL
=================================

The new base RTL was not proved equal to the frozen RTL. Three proofs were
run and none settled.

================================================  ======================  ===========================
Proof                                             Verdict                 Budget
================================================  ======================  ===========================
Checker, mode ``reset``, whole block              undecided (exit 2)      1,800 s on 8 threads
Checker, mode ``reset``, ``vrf_scheduler``        undecided (exit 2)      1,800 s on 6 threads
Miter of ``vrf_scheduler``, bounded search        clean to 3 cycles       300 s
Miter of ``vrf_scheduler``, PDR                   undecided at frame 4    1,200 s
================================================  ======================  ===========================

The miter holds 3,165 register bits after the logic that both copies share
is merged. The proof needs invariants between the unit's registers and the
load's element registers (each release bound is four times the group of
the load's written count, and each bound less one is one below it), and
between the frozen group-before register and the element register, and
none of the engines found them. ``scripts/rtl_equivalence.sh`` gave a
counterexample in cycle 3 when the base's unit was given the ECO A rule.

A lockstep simulation of the frozen and the new scheduler side by side
(``tests/lockstep/run_lockstep.sh``) matched every output in every cycle
over 16 seeds, eight of 200,000 cycles and eight of 2,000,000, with 30,000
to 33,000 loads and 300,000 to 335,000 reads of a register that a load was
still writing in each long seed, and resets in mid-traffic. With the ECO A
patch applied it stopped at cycle 27 on ``bank_en``. This is evidence and
not a proof, and the item stands in ``signoff/pending``.

5 Not checked
=============

The sign-off runs of this build (on five cores each) were stopped before
their constraint audit (clocks, sdc, constrained, exceptions), to leave
memory to the release run (run 018), which rebuilt the same databases from
a clean checkout. By then the base had passed 23 checks (among them slack,
corners, electrical, drc, lvs, ir, bench, coverage and mutants), the ECO A
database 24 and stepping B 22, the last without its mutants, and none had
failed. The
first build's placement reports were overwritten by a stray build with
another thread count, so its figures come from the second build.