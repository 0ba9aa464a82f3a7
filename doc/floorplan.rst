.. ----------------------------------------------------------------------------
.. floorplan.rst
.. Floorplan sizes of vrf_lane and their derivation
.. ----------------------------------------------------------------------------

=============================
vrf_lane: Floorplan Sizes
=============================

1 Outline
=========

The core is 216.918 um wide and 138.240 um high (4,017 sites by 512 rows),
a ratio of 1.569, and it sits 2.16 um inside a die of 221.238 by 142.560 um.
At this size the placed design fills 45.0% of the core less the keep-out,
with utilization taken as standard-cell area with taps plus SRAM area over
the core area less the 30 by 30 um keep-out.

2 Size
======

The core was first sized from the synthesis of the RTL of commit 7dfac54 at
SKEW_DEPTH 6 (37,051 cells, 8,539 of them registers). Synthesis maps every
register to a plain flop, and the layout adds the scan flops, the port
buffers, the repairs and the taps, so each of these is allowed for. The
allowances below were measured in run 004, which placed that netlist at this
size, and they were within 5 um2 of the same figures on the first floorplan.

=======================================  ==========  ==========================================
Item                                     Area (um2)  Basis
=======================================  ==========  ==========================================
Standard cells after synthesis           5,717       LEF areas of the 37,051 cells
Scan flops in place of plain flops       622         8,539 flops, 0.073 um2 more each (SDFHx1
                                                     is 1.35 um wide, DFFHQNx1 1.08 um)
Port buffers and repair to placement     416         7.3% of the synthesized area
Taps and end caps                        147         5,035 cells of 0.108 by 0.27 um
SRAMs                                    5,778       16 of 16.72 by 21.60 um
Total                                    12,680
=======================================  ==========  ==========================================

The taps take 0.5% of the core. An end cap stands at each end of every row
segment and a tap every 25 um in alternate rows, and the SRAMs and the
keep-out cut the 508 rows into 1,852 segments, which gives 3,704 end caps and
1,331 taps.

At 45% the core less the keep-out must be 12,680 / 0.45 = 28,178 um2, and the
core 29,078 um2. At the ratio of the first floorplan (1.544) that is 211.89
by 137.23 um. The height is rounded down to 508 rows of 0.27 um (137.16 um),
and the width, 29,078 / 137.16 = 212.00 um, is rounded up to 3,927 sites of
0.054 um (212.058 um), which gives 45.0%.

The slot-test counter and the 21st scan chain of commit 75e5c47 took the
placed design to 13,086 um2 (7,308 um2 of cells with taps and 5,778 um2 of
SRAMs), which filled 46.4% of that core, and 47.3% after the clock tree
against the check's band of 43% to 47%. The core was therefore sized again
from that placement. At 45% the core less the keep-out must be
13,086 / 0.45 = 29,080 um2, and the core 29,980 um2. The height grows by four
rows to 512 (138.24 um), so that the control and bank bands keep their
heights and rows and only the datapath band grows, and the width,
29,980 / 138.24 = 216.87 um, is rounded up to 4,017 sites (216.918 um). Run
012 placed the design in this core at 45.0%, and at 45.8% after the clock
tree.

3 Bands
=======

The core is divided into three bands from south to north. Their heights,
counted from the core's lower edge, are listed below.

=========  ==============  ===========  =================================================
Band       y (um)          Height (um)  Derivation
=========  ==============  ===========  =================================================
Control    0 to 31         31.0         keep-out of 30 um and 1 um to the SRAM rows
Banks      31 to 79        48.0         two SRAM rows of 21.6 um, 2.4 um between them and
                                        1.2 um above and below
Datapath   79 to 138.24    59.24        the rest of the core
=========  ==============  ===========  =================================================

The SRAMs are moved onto the grid on which their M4 pins fall on tracks
(y = 1.08 + 2.16 k um in the die), so the rows stand at 31.32 and 57.24 um
and the gap between them is 4.32 um.

The scheduler region spans the two middle pair columns in the control band,
95.67 by 31.0 um. In run 012 the control band outside the keep-out was 62.5%
free after placement, which leaves room for the ECO cells of stepping B.

4 Bank columns
==============

The 16 SRAMs form four pair columns. The two SRAMs of a pair face an 8 um
channel that holds their bank registers. The column sizes are listed below.

===========================  ==========  ===============================================
Size                         Value (um)  Derivation
===========================  ==========  ===============================================
Pair width                   41.44       2 x 16.72 + 8
Gap between pair columns     12.79       (216.918 - 4 x 41.44) / 4
Column pitch                 54.23       pair width plus gap
Margin at each core edge     6.39        half a gap
===========================  ==========  ===============================================

Each SRAM has 73 inputs (7 address bits, 64 data bits, chip enable and write
enable), so a channel holds 146 bank registers of 0.36 um2 with their
inverters. That is about 60 um2 in a channel of 8 by 47.5 um, which leaves
space for about five hold buffers an input. The gaps between pair columns
carry the write crossbar.

5 Keep-out
==========

The keep-out is 30 by 30 um at the south-east corner of the core. It has no
rows, a hard placement blockage, and routing blockages on M1 to M5 that run
out to the die edge, so that no wire passes between the keep-out and the
edge. Only the M6 and M7 straps of the power grid cross it.

6 Pins
======

Each edge holds the ports that face its neighbour, spread evenly and
alternating between two layers. The walls are listed below.

=====  =====  ======  ===================================  ===========  ==========
Edge   Ports  Layers  Extent                               Length (um)  Pitch (um)
=====  =====  ======  ===================================  ===========  ==========
North  792    M5, M7  core width less 1 um at each end     214.92       0.271
East   132    M4, M6  2 um above the keep-out to 1 um      105.24       0.797
                      below the core top
West   42     M4, M6  beside the control band              30.00        0.714
South  153    M5, M7  1 um inside the core to 2 um short   183.92       1.202
                      of the keep-out
=====  =====  ======  ===================================  ===========  ==========

On the north wall each layer carries a pin every 0.54 um.

7 Routing
=========

Signals are routed on M2 to M7, and the power grid takes M1, M2 and M5 to M7.
Global routing keeps a reserve of each layer's tracks for detailed routing.
The reserves are listed below with their reasons.

======  =======  ===================================================
Layer   Reserve  Reason
======  =======  ===================================================
M2, M3  25%      the cell pins are reached through them
M4-M7   10%      only the SRAM pins and the ports are on them
======  =======  ===================================================

Two settings of global placement keep the pins of the read crossbar apart.
The gap between the two SRAM rows is 4.32 um high and is the only passage
below M5 across the bank band, so it is held at half density. Every read
crossbar cell gets one site of padding on each side, because the crossbar
gathers above the two middle pair columns. Both settings act in global
placement alone, and legalization then moves cells only to free sites nearby.

8 Power grid
============

The grid has rails on M1 and M2 along the rows, vertical M5 straps and
horizontal M6 straps across the core, M5 straps over each SRAM's M4 rails,
and vertical M7 straps that are the block's supply pins. The chip's grid
reaches the pins from M8. The layers are listed below.

======  ===================  ==========  ====================  =================================
Layer   Shapes               Width (um)  Pitch per net (um)    Connection
======  ===================  ==========  ====================  =================================
M1, M2  rails along rows     0.018       0.27 (row)            cells, joined M1 to M2 to M5
M5      vertical straps      0.120       2.7                   joined to M6
M5      straps over SRAMs    0.120       2.7                   the SRAM's M4 rails, joined to M6
M6      horizontal straps    0.288       5.4                   joined to M7
M7      vertical straps      0.544       10.88                 supply pins, VSS 5.44 um from VDD
======  ===================  ==========  ====================  =================================

8.1 M7 strap pitch
------------------

The pitch is set by the drop along the M6 straps, which carry the current
sideways from the M7 straps above them. The SRAMs draw almost all of it.
Run 018 gave 94.8 mW at the 0.70 V of the drop analysis, of which 86.9 mW
in the 16 SRAMs, or 7.8 mA in each SRAM of 16.72 by 21.6 um (estimate,
from the typical-only view). Four M6 straps of each net cross a macro, so
one strap takes about 1.95 mA along 16.72 um, or i = 0.117 mA/um. An M6
strap of 0.288 um at 0.38 ohm per square has r = 1.32 ohm/um. A strap fed
from both ends at a pitch P drops i r P^2 / 8 at its middle.

=========  ===============  ==================  ======================
P (um)     M6 drop (mV)     Share of 0.63 V     M7 tracks taken
=========  ===============  ==================  ======================
5.4        0.56             0.09%               26%
10.8       2.25             0.36%               13%
21.6       9.0              1.43%               6.5%
=========  ===============  ==================  ======================

The shares are given of the 0.63 V of the SS corner, the basis of the
block's 1% share in section 4 of the integration notes. A pitch of 21.6 um
would take more than the whole share, and 5.4 um doubles the track cost
for a gain of 0.27%, so the pitch is 10.8 um. The straps are snapped to
the M7 tracks, which makes the pitch 10.88 um (170 tracks). A quick drop
analysis of the run 018 placement with M7 straps at 10.8 um and at 5.4 um
(with 0.288 um straps) gave worst drops 0.4 mV apart, which is less than
the table says, because the worst point of the block lies on the rails of
an SRAM channel and not under a macro.

8.2 M7 strap width and track cost
---------------------------------

M7 has a track every 0.064 um, and a wire wider than 0.033 um keeps
0.072 um of spacing. A strap of width w therefore closes the tracks whose
centres lie within w/2 + 0.088 um of its centre, which is 11 tracks for
w = 0.544 um. With a VDD and a VSS strap in each 10.88 um, the grid takes
22 of 170 tracks, or 13% of M7. The global router's M7 resource fell by
12.8% in run 019 (764,181 to 666,603 track lengths). The width is the
widest in the layer's width table, so that each pin has the least
resistance for the top level between the top's M8 straps (0.74 ohm/um at
0.401 ohm per square), and the M6 to M7 via arrays hold 7 by 3 cuts. The
cuts are placed at a pitch of 0.08 um, because the default pitch stands
closer than the GDS deck allows.

8.3 North band
--------------

The M7 straps end 5.4 um below the core's north edge, at y = 134.93 um.
The north wall has a pin on M7 every 0.54 um, so each strap shadows one or
two of them (50 of the 396 in run 019), and those signals step sideways on
M6 in the band between the strap ends and the die edge. The one M6 strap of
each net in that band is fed from the M5 straps below it. The grid builder
reports the band as a channel that it leaves without M7 (PDN-0178), which
is the intent.

At the south edge the straps start at the core edge, 2.08 um above the
south pins. Ten of the 76 south pins on M7 lie under a strap, and their
wires step sideways on M6 below the strap ends, as the routed layout of run
019 shows for all ten.

8.4 M5 strap pitch
------------------

The rails on M1 and M2 are 0.018 um wide and have about 46 ohm/um on M2,
so a cell's drop grows fast with its distance along the rail from the next
M5 strap. With M5 straps of each net every 5.4 um, an 8 um SRAM channel
holds one pair of them, and its cells sit up to 4 um from a strap. The
clock leaf buffers of the bank registers gather at the foot of each
channel, and with the M7 pins the sign-off drop of run 019 reached 9.09 mV
(1.44% of 0.63 V) on the rails of the bottom rows in the channel of the
second pair column, against the block's share of 6.3 mV. At a pitch of
2.7 um no cell is more than 1.35 um from a strap of its net, and the
layout tool's quick analysis of the routed base gave a worst drop of
2.66 mV against 8.50 mV. The router's M5 resource fell by 7.6%, and M5
usage at global route stayed at 17% (run 019).

9 Spare cells
=============

The base layout carries clusters of spare cells, so that a late change can
be made in the metal layers alone. Each cluster holds the cells below. The
kit has no 2-to-1 multiplexer, so a multiplexer is built from the AOI22 and
an inverter, and a register that needs a reset value takes it through a
gate in its D path, because the scan flops have no reset pin.

=======================  =====  ==========================================
Cell                     Count  Use
=======================  =====  ==========================================
``SDFHx1_ASAP7_75t_R``   2      register, the type of the design's flops
``NAND2x1_ASAP7_75t_R``  2      gate
``NOR2x1_ASAP7_75t_R``   2      gate, reset term
``INVx1_ASAP7_75t_R``    2      inverter, multiplexer select
``AOI22x1_ASAP7_75t_R``  1      multiplexer with an inverter
``OAI22x1_ASAP7_75t_R``  1      gate
``XOR2x1_ASAP7_75t_R``   1      compare
``BUFx4_ASAP7_75t_R``    1      buffer of moderate drive
``TIEHIx1_ASAP7_75t_R``  1      tie for NAND2 and AOI22 inputs
``TIELOx1_ASAP7_75t_R``  1      tie for all other inputs and the flops' D
=======================  =====  ==========================================

9.1 Grid
--------

Every placed standard cell must lie within 25 um, Manhattan, of a
cluster's center. The farthest point of a tile of width w and height h lies
(w + h) / 2 from its center, and one micron of the reach is kept for
legalization, which spreads a cluster's cells up to 3.5 um from its center
(run 023) and moves the center itself a little. The tiles must therefore
satisfy (w + h) / 2 <= 24 um. Over the core of 216.918 by 138.240 um the smallest
tile count that does so is 9 by 6, with tiles of 24.10 by 23.04 um whose
farthest point lies 23.57 um from the center, so the grid holds 54
clusters.

A tile whose center falls on an SRAM, in the row gap or in the keep-out
moves its cluster to the nearest row. That can leave a far corner of the
tile uncovered, so the script then tests points every micron along every
fourth row and adds a cluster wherever a point lies more than 24 um from
every center. This added two clusters, at the west and east ends of the
bank band, for 56 in all. The scheduler's placement region keeps other
cells out, so a cluster that falls inside it joins the region's group. The
floorplan check measures the reach on the placed layout and after the
clock tree, and run 023 gave a worst distance of 23.71 um over 46,934
cells.

9.2 Connections
---------------

The gate inputs of a cluster are tied through its own tie cells, so that a
metal change can free one input without touching the others, and the gate
outputs are left open. The gates and tie cells are kept from optimization
and repair. The spare flops take their D from the tie-low cell and their
scan enable from ``scan_en``, and they are on the unbuffered ``core_clk``
net before the tree is built, so the tree balances them with the other
registers. They are not kept from repair, because the tree builder stops
at a register that is. They join the scan chains when these are stitched
by location, which puts 112 more flops on the 20 core chains, 436 a chain
against the limit of 450.

9.3 Area
--------

The spares take 1.82 um2 a cluster and 102 um2 in all, 0.35% of the core
less the keep-out. They are counted in utilization, which is given below
with and without them for run 023. The outline stays at 31,540 um2.

=====================  ====================  =======================
Stage                  Utilization, spares   Utilization, no spares
=====================  ====================  =======================
Detailed placement     45.5%                 45.2%
After the clock tree   46.3%                 45.9%
=====================  ====================  =======================

The 784 spare cells are 1.6% of the 47,718 cells after the clock tree. Their
places are listed in the spare map of the integration notes.
