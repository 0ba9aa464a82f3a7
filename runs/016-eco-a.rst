..
   ----------------------------------------------------------------------------
   016-eco-a.rst
   ECO A on the routed base of run 015
   ----------------------------------------------------------------------------

=======================================
016 ECO A on the routed base of run 015
=======================================

1 Change
========

ECO A is now a change of the load release unit alone (``eco/eco_a.patch``,
commit 2151946): the release bound follows each written element of the
load, and the load's next element may be taken from the bypass in its write
slot. The ECO script is unchanged. It synthesizes the patched RTL, gives the
netlist the scan flops and chain order of the routed base, and has the
routed base take on the netlist through the layout tool's netlist update,
which keeps every cell whose signal the new netlist still has and places
the new gates beside their fan-in and fan-out. Detailed routing then wires
the changed nets, with the clock tree frozen.

2 Result
========

The netlist update reported the edit below.

.. code-block:: text

   Of 36985 inputs of registers, blocks and output ports 17 get another
   signal. 17 gates of the new netlist come, 0 signals are mended by a few
   gates, 8 inputs of gates move.
   Of 52941 cells 16 go and 27 come; 15 pins of cells that stay change nets

The ECO check and the figures of the database before and after are listed
below. Run 014 is the ECO A of the old structure, on its own base.

=========================================  ===============  ===============
Figure                                     Run 014          Run 016
=========================================  ===============  ===============
Cells added, moved (limit 250 together)    593, 98          36, 11
Cells removed                              --               25
Flops added                                0                0
Setup at SS, flow after routing (ps)       --               +74.2
Setup at SS, sign-off (ps)                 --               +87.5
Hold at FF, sign-off (ps)                  --               +13.4
Router violations                          0                0
Equivalence of the routed netlist          not run          equivalent
Scan chains shifted                        --               21 of 21
Data port registers from mean, SS/FF (ps)  --               25.4 / 15.0
SRAM lead over bank registers, FF (ps)     --               59.4
=========================================  ===============  ===============

The sign-off figures come from the release run (run 018), which built the
same database from a clean checkout and gave SIGNOFF PASS for the ECO A
database (28 checks), with its frozen table against the routed base. The
sign-off command's own count of the change was 27 cells added, 16 removed,
9 resized, 12 moved and 111 nets rerouted, and 28 of its 30 mutants were
caught, all 20 in control logic. Of the two survivors, the one in the
release bound is caught by a bench case added after the release (commit
fda906e), and the one in the term that tells whether a reader follows the
load cannot change the ports in ECO A (run 018, section 3).

3 Not checked
=============

ECO A adds no flop, against the estimate of four in the specification's
requirements, because the release bound of the element rule is the load's
own element count, which the base already holds in registers.
