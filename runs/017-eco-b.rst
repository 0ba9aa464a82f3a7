..
   ----------------------------------------------------------------------------
   017-eco-b.rst
   ECO B on the ECO A database of run 016
   ----------------------------------------------------------------------------

==========================================
017 ECO B on the ECO A database of run 016
==========================================

1 Change
========

ECO B adds bit 1 of ``CONTROL`` (``LOAD_GROUPS``, reset 0) in ``vrf_csr``
and a pick in front of every register of the load release unit, which
takes the base's group-of-four values while the bit is 1
(``eco/eco_b.patch``, commit 2151946). It no longer rebuilds logic that ECO
A removed, because the group rule lives in the unit's inputs alone. The
new flop takes the clock leaf of its nearest flop with the same clock gate
and joins the shortest scan chain.

2 Result
========

The netlist update reported the edit below.

.. code-block:: text

   Of 36989 inputs of registers, blocks and output ports 20 get another
   signal. 35 gates of the new netlist come, 0 signals are mended by a few
   gates, 13 inputs of gates move.
   Registers, blocks and cells that pair by name: 1 come, 0 go

The ECO check and the figures of the database before and after are listed
below. Run 014 is the ECO B of the old structure, on its ECO A database.

=========================================  ===============  ===============
Figure                                     Run 014          Run 017
=========================================  ===============  ===============
Cells added, moved (limit 250 together)    691, 177         65, 15
Cells removed                              --               30
Flops added                                7                1
Setup at SS, flow after routing (ps)       --               +53.4
Setup at SS, sign-off (ps)                 +52.9            +82.3
Hold at FF, sign-off (ps)                  +6.4             +12.2
Router violations                          0                0
Equivalence of the routed netlist          equivalent       equivalent
Scan chains shifted                        21 of 21         21 of 21
Data port registers from mean, SS/FF (ps)  23.8 / 12.5      25.4 / 15.0
SRAM lead over bank registers, FF (ps)     63.5             59.4
=========================================  ===============  ===============

The sign-off figures come from the release run (run 018), which built the
same database from a clean checkout and gave SIGNOFF PASS for stepping B
(28 checks), with its frozen table against the ECO A database and the
LOAD_GROUPS flop as its one exception. The sign-off command's own count of
the change was 46 cells added, 11 removed, 19 resized, 19 moved and 204
nets rerouted. Hold at FF rose from +6.4 ps in run 014 to +12.2 ps, because
the base now repairs hold on its routed wires (run 015). All mutants but
one in control logic were caught, the same survivor as in run 014 (run 018,
section 3).
