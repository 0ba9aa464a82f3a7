..
   ----------------------------------------------------------------------------
   019-supply-pins.rst
   Supply pins on M7 and setup repair after routing
   ----------------------------------------------------------------------------

=================================================
019 Supply pins on M7 and setup repair after routing
=================================================

1 Cause
=======

The supply pins of release 1.0 were the M6 straps, and the abstract
obstructs M7 over the whole outline, so the chip's grid on M8 could not
reach them. Commit 39c57cc adds vertical M7 straps of 0.544 um, one of each
net every 10.88 um, joined to every M6 strap below them and ending 5.4 um
short of the core's north edge, and makes them the supply pins. Section 8
of the floorplan derives the pitch, the width and the track cost.

2 Global route
==============

The base was built to global route with the new grid (commit 39c57cc,
build folder ``build/flow``, 8 threads) and compared with run 018. The
router's M7 resource fell by 12.8% and its M7 demand by 14%, because some
long wires moved to M5 and M6.

=========================================  ===============  ===============
Figure at global route                     Run 018          Run 019
=========================================  ===============  ===============
M7 resource (track lengths)                764,181          666,603
M7 usage                                   16.0%            15.7%
Overflow (gcell edges)                     0                2 (M4 1, M6 1)
Setup at SS, router's estimates (ps)       +66.7            +33.0
Hold at FF, router's estimates (ps)        +5.3             +8.8
=========================================  ===============  ===============

``scripts/guide_usage.py`` counted the router's M7 guides against the M7
tracks that no supply strap covers, by band. The fullest column is the
fullest 10.8 um wide window of the band.

==================  ============  ==================  ==================
Band                y (um)        Run 018 mean, max   Run 019 mean, max
==================  ============  ==================  ==================
North pin wall      135 to 142.6  6.7%, 11.7%         6.3%, 10.1%
Datapath, crossbar  81.2 to 135   18.8%, 49.0%        18.2%, 48.3%
Banks               33.2 to 81.2  18.9%, 56.1%        18.5%, 56.4%
Control             2.2 to 33.2   11.9%, 35.7%        11.5%, 33.2%
==================  ============  ==================  ==================

The straps cost no routability where the plan expected congestion. The
two overflowing edges lie in the gap between the SRAM rows of the second
pair column (x 99 to 104 um, y 57 to 63 um), on the horizontal layers, and
come from a shift of the placement and not from M7. Detailed routing
cleared them, so the run went on without a change to the grid.

The worst setup path at global route ran from the core reset synchronizer
to ``ld_ready`` (+33.0 ps), and after detailed routing the worst was the
scheduler's conflict loop at +59.0 ps, against +78.1 ps in run 018. Both
paths lie in the control band and the east edge, away from any change of
the grid, and the placement before the tree had +63.9 ps against +68.0 ps.
The grid change moved the placement through the router's estimates, which
the placer reads.

3 Fix
=====

Commit 3d5fa24 gives the repair on the routed wires a setup margin of
90 ps besides its hold margin of 15 ps. One round took the conflict loop
from +59.0 ps to +91.0 ps and kept hold at FF at +15.1 ps.

========================================  ===============  ===============
Figure, flow's reports                    Run 018 (base)   Run 019 (base)
========================================  ===============  ===============
Setup at SS after placement (ps)          +68.0            +63.9
Setup at SS after the tree (ps)           +23.4            +31.4
Setup at SS after routing (ps)            +78.1            +90.6
Hold at FF after routing (ps)             +10.3            +15.1
Hold buffers after routing                --               2,012
Cell area with SRAMs (um2)                13,393           13,433
Port registers from the mean, SS/FF (ps)  25.3 / 15.0      22.1 / 10.2
SRAM lead over bank registers, FF (ps)    59.4             65.8
ECO A, cells added and moved              36 and 11        36 and 3
ECO B, cells added and moved              65 and 15        50 and 20
========================================  ===============  ===============

Every own script passed on the three databases of this build: the scan
shift of all 21 chains, the clock checks at SS and FF, the four-state
reset check, the ECO cell counts, and the equivalence of both ECO
databases with their RTL.

4 Drop
======

A quick drop analysis in the layout tool (default activity of 0.1, not the
sign-off workload) put the worst drop of the grid with M7 pins 0.5 mV above
that of run 018 on the same placement, and 0.4 mV below that with straps
at a pitch of 5.4 um.

A sign-off run of this base (``build/signoff_pre/base``, three tools) then
passed its drop check with a worst drop well above that of run 018.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1929 s
   VDD  Worstcase IR drop: 8.36e-03 V   Percentage drop : 1.19 %
   VSS  Worstcase IR drop: 9.09e-03 V   Percentage drop : 1.30 %
   VSS  worst point  clkbuf_leaf_51_core_clk, M1, x 80.46 um, y 33.48 um

The sign-off command takes the drop as a share of 0.70 V. As a share of
the 0.63 V of the SS corner, 9.09 mV is 1.44%, over the block's share of
1% (6.3 mV). The worst point lies on the rails of the bottom rows in the
channel of the second pair column, where the clock leaf buffers of the
bank registers gather, 3.4 um along the 0.018 um rails from the channel's
only M5 strap of the net. A VSS strap on M7 passes 0.6 um away, so the M7
pitch does not set this drop.

5 Second fix
============

Commit 2e05562 halves the pitch of the core's M5 straps to 2.7 um, so that
no cell is more than 1.35 um along its rail from a strap of its net. The
base was built again in ``build/flow_m5`` (8 threads) and compared with
the build of section 3.

========================================  ===============  ===============
Figure                                    M5 at 5.4 um     M5 at 2.7 um
========================================  ===============  ===============
M5 resource at global route               831,600          768,211
M5 usage at global route                  17.2%            16.8%
M3 resource at global route               854,087          819,937
Overflow at global route (gcell edges)    2                3
Setup at SS at global route (ps)          +33.0            +59.7
Setup at SS after routing, flow (ps)      +90.6            +80.6
Hold at FF after routing, flow (ps)       +15.1            +15.3
Router violations after routing           0                0
Cell area with SRAMs (um2)                13,433           13,448
Quick worst drop, VDD and VSS (mV)        7.92, 8.50       2.34, 2.66
========================================  ===============  ===============

The quick analysis is no sign-off figure, and the release run (run 020)
gives the sign-off drop of this grid.

6 Third fix
===========

The clock check of the rebuilt base failed at FF.

.. code-block:: text

   FAIL  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 47.0 ps, bank 15)

The SRAM branch reached every SRAM at 110 to 114 ps, and the earliest bank
register of bank 15 at 160.4 ps, against 167 to 182 ps in the other banks,
so the register tree and not the branch had moved. The lead that the tree
stage estimates came within 2 ps of the routed one in every bank (48.3 ps
for bank 15). Commit a1720f0 therefore measures each bank's lead at FF
after the tree, and gives a bank one more buffer in front of its registers
while the lead is under 60 ps, at most two more. Nine banks took one more
buffer and bank 15 two, and the routed base then passed.

.. code-block:: text

   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 64.3 ps, bank 14)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at SS
         (farthest 21.4 ps)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at FF
         (farthest 13.1 ps)

The flow gave +91.3 ps of setup at SS and +15.1 ps of hold at FF after
routing.

7 Not checked
=============

The sign-off run of section 4 was stopped after 23 of its checks had passed
(DRC, LVS, routing, grid, slack, power and drop among them) and before the
constraint audit ended, because the grid changed again. It ran on the
build of section 3, and that build folder was written again with the grid
of section 5 while the run was in its DRC, so which of the two GDS files
its DRC read is not known. The builds of sections 5 and 6 were not
given a sign-off run of their own, and the release run (run 020) is the
first for the final grid.
