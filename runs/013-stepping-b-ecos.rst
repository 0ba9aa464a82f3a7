..
   ----------------------------------------------------------------------------
   013-stepping-b-ecos.rst
   ECO A and ECO B on the routed base, and their cell counts
   ----------------------------------------------------------------------------

====================================================
013 Stepping B: ECO A and ECO B on the routed base
====================================================

1 Method
========

Each ECO is a patch in ``eco/`` that make applies to a copy of the RTL. The
patched RTL is synthesized with the flow's own script, the netlist takes the
scan flops and the chain order of the routed database that the ECO starts
from (``eco/scan_follow.tcl``), and the routed database then takes on the
netlist through the layout tool's netlist update (``tools/eco_netlist.tcl``).
That step keeps every cell whose signal the new netlist still has, proves
equal nets with a solver, adds only gates with new functions, places and
repairs them, and keeps the wires that still serve. New flops take the clock
leaf of the nearest flop with the same clock source, and detailed routing
then wires the changed nets (``eco/eco_layout.tcl``). ECO A starts from the
routed base and ECO B from ECO A, and the flow finishes each to GDS as the
variants ``a`` and ``b``. ``scripts/check_eco.py`` counts the cells that
each ECO added or moved against the limit of 250.

2 Trials of ECO A
=================

Four formulations of ECO A were measured on the routed base. The first
three ran on the layout of commit 73c1b06, before the slew margin, and the
last is the committed one on the layout of commit 5807357. The counts of
new gates and of cells that come and go are those of the netlist update
alone. The last column gives setup at SS after routing.

============================================  =========  ============  ====================
Formulation                                   New gates  Cells come,   Setup at SS (ps)
                                                         cells go
============================================  =========  ============  ====================
Load as a fourth bypass writer, every term    462        641, 451      not routed
Base's per-element wait reused                275        443, 417      not routed
As above, load bypass exclusive of the        270        444, 415      -168.3 without repair,
others                                                                 +24.5 with repair
Committed (bypass for both load outcomes)     333        490, 664      +51.7
============================================  =========  ============  ====================

The third formulation set the load bypass only where the load proceeded in
the same cycle, so the stepping-B testbench found followers 5 cycles behind
the load (``R9 load follower element 3 presented 5 cycles after its load
element``). The committed formulation takes the bypass term for both
outcomes of the load's proceed and picks it by that proceed, as the other
write ports do, and the stepping-B testbench passes all twelve runs with a
load-to-follower latency of 3 cycles.

3 Result
========

The committed ECOs were built by ``make signoff`` in a clean checkout of
commit 7b6338c, with the layout update's repair aiming at 60 ps of setup.
That run was stopped at its sign-off step, which failed slew on the base
(run 014 has the final figures). The figures of its ECO steps and of the
flow's own reports are listed below.

==========================================  ===========  ===========
Figure                                      ECO A        ECO B
==========================================  ===========  ===========
Cells added, moved (limit 250 together)     543, 112     670, 150
Cells removed                               717          356
Flops added                                 0            7
Setup at SS after routing (ps)              +51.7        +39.5
Hold at FF after routing (ps)               +4.8         +4.8
Router violations                           0            0
Equivalence of the routed netlist           --           equivalent
Scan chains shifted                         --           21 of 21
Data port registers from mean, SS/FF (ps)   --           22.5 / 12.6
==========================================  ===========  ===========

Both ECOs miss the limit of 250 cells by more than twice. The cause lies in
the scheduler's structure. Every chaining term is computed from registers
for each outcome of the proceed signals that it depends on (three outcomes
of the reader's group and two of the writer, at each of ten read ports), so
that the conflict loop ends one or two gates after the grant. ECO A's term
lands in each of these sixty places and in their picks, and synthesis
rebuilds the cones around them. ECO A also lets synthesis remove the
group-of-four term and its six registers, which ECO B brings back with its
control bit, and the repair of both resizes cells on the new paths.

Three formulations of ECO A were measured, and the best one still adds 443
cells before repair. The miss stands in ``signoff/pending`` with these
figures. A stepping B within the limit would need a base revision that
carries the element-wise load term already, held off by a register, so that
ECO A changes only that register's input and ECO B adds the control bit. That
is a change of the frozen base RTL and has not been made.

4 Not checked
=============

The ECO A database (variant ``a``) has had no sign-off run of its own, and
no equivalence check. Run 014 repeats the ECOs on the final base and signs
off stepping B.
