.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes of vrf_lane for the chip level
.. ----------------------------------------------------------------------------

=====================================
vrf_lane: Integration Notes
=====================================

1 Design
========

The block ``vrf_lane`` is one lane slice of the vector register file, built
as one flat hard macro in ASAP7 for 850 MHz at the SS corner (0.63 V,
100 C). Each core's vector unit has four lanes, so the 16-core die holds 64
copies of the same layout. Two revisions share the outline, pins, power grid,
clock tree and resets, and differ only in how a follower of the load port is
released (section 10). What is seen at the ports is described in the
Interface Description, and the function in the Specification.

Sections 2 to 11 follow from the scripts and constraints, which a new
layout run does not change. The figures that a layout run measures are kept
in section 12 and in the open items of section 13, each with its run, so
that they can be replaced as one set.

2 Outline and keep-out
======================

Coordinates are in um from the south-west corner of the die. The core is
4,017 sites by 512 rows and stands 2.16 um inside the outline on every side.
The outline, core and keep-out are listed below.

==========================  ===================  ================  ===================
Item                        x (um)               y (um)            Size (um)
==========================  ===================  ================  ===================
Outline (die)               0 to 221.238         0 to 142.560      221.238 x 142.560
Core                        2.160 to 219.078     2.160 to 140.400  216.918 x 138.240
Keep-out                    189.078 to 219.078   2.160 to 32.160   30.000 x 30.000
Routing blockage, M1 to M5  189.078 to 221.238   0 to 32.160       32.160 x 32.160
==========================  ===================  ================  ===================

The keep-out at the south-east corner of the core is left for the core's
process and thermal monitor, which the top level places there. It holds no
rows and is covered by a hard placement blockage. Its routing blockage on M1
to M5 runs out to the south and east edges of the outline, so no wire of the
block passes between the keep-out and the edge. Only the grid's M6 and M7
straps cross it, six of each net on M6 and three of each net on M7
(VDD at x = 195.28, 206.16 and 217.04 um, VSS 5.44 um west of each). In the routed DEFs of both
revisions of run 018 one signal net enters the blocked area, on M6 and M7
near its north-west corner (x 188.6 to 195.2 um, y 28.8 um), which the
blockage allows, and no signal wire lies there below M6. Note that the routed DEF does
not carry the routing blockage, which the flow's final step removes before
writing it, and that the abstract LEF leaves the keep-out and its strip to
the edge free of obstructions on M1 to M5 (section 11).

3 Pins
======

Each edge holds the ports that face the neighbour on that side: the
operand reads and write-backs towards the pipes on the north, the load and
store data on the east, the sequencer commands on the west, and the ring,
clocks, resets and scan on the south. Pins stand on the outline, spread
evenly over the wall, and alternate between two layers, so that neighbours
never share a track and each layer carries every second pin at twice the
pitch given. The walls are listed below.

=====  ====  ==================================  ==========  =========  ==========
Edge   Pins  Layer and pin size (um)             First (um)  Last (um)  Pitch (um)
=====  ====  ==================================  ==========  =========  ==========
North  792   M5 0.024 x 0.084, M7 0.032 x 0.070  3.276       217.936    0.271
East   132   M4 0.024 x 0.084, M6 0.032 x 0.070  34.572      139.024    0.797
West   42    M4 0.024 x 0.084, M6 0.032 x 0.070  3.516       32.784     0.714
South  153   M5 0.024 x 0.084, M7 0.032 x 0.070  3.756       186.492    1.202
=====  ====  ==================================  ==========  =========  ==========

Positions are pin centres along the edge, from west to east on the north and
south edges and from south to north on the east and west edges. The east
wall starts 2 um above the keep-out and the south wall ends 2 um short of
it. The port groups of each edge are listed below in that order.

=====  ================  ====  ======  =========  =======
Edge   Ports             Pins  Layers  From (um)  To (um)
=====  ================  ====  ======  =========  =======
North  ``op_fma0_a_*``   66    M5, M7  3.276      20.944
       ``op_fma0_b_*``   66    M5, M7  21.228     38.864
       ``op_fma0_c_*``   66    M5, M7  39.132     56.784
       ``wb_fma0_*``     66    M5, M7  57.036     74.640
       ``op_fma1_a_*``   66    M5, M7  74.940     92.560
       ``op_fma1_b_*``   66    M5, M7  92.844     110.480
       ``op_fma1_c_*``   66    M5, M7  110.748    128.400
       ``wb_fma1_*``     66    M5, M7  128.652    146.320
       ``op_alu_a_*``    66    M5, M7  146.556    164.240
       ``op_alu_b_*``    66    M5, M7  164.508    182.096
       ``wb_alu_*``      66    M5, M7  182.412    200.016
       ``op_mask_*``     66    M5, M7  200.316    217.936
East   ``ld_*``          66    M4, M6  34.572     86.352
       ``st_*``          66    M4, M6  87.180     139.024
West   ``seq_cmd_*``     36    M4, M6  3.516      28.496
       ``seq_busy``      6     M4, M6  29.244     32.784
South  ``ring_clk``      1     M5      3.756      3.756
       ``ring_rst_n``    1     M7      4.944      4.944
       ``ring_node_id``  6     M5, M7  6.156      12.176
       ``ring_in_*``     50    M5, M7  13.356     72.272
       ``ring_out_*``    50    M5, M7  73.500     132.368
       ``core_rst_n``    1     M5      133.596    133.596
       ``core_clk``      1     M7      134.800    134.800
       ``scan_en``       1     M5      135.996    135.996
       ``scan_in``       21    M5, M7  137.168    161.232
       ``scan_out``      21    M5, M7  162.444    186.492
=====  ================  ====  ======  =========  =======

Within a group the names are in dictionary order with every bus in bit
order, so a handshake port runs ``data[0]`` to ``data[63]``, then ``ready``
and ``valid``. The west wall starts with ``seq_cmd_valid`` and
``seq_cmd_ready``. Both tables were written by ``scripts/pin_table.py`` from
the routed base DEF of run 018, and the DEFs of ECO A and stepping B give
the same tables. The signal pins of run 022 are those of run 018. ``flow/pins.tcl`` finds the ports by name pattern, so the
order holds for any layout of the same ports. Besides the 1,119 signal pins
the outline has the two supply pins.

4 Power grid
============

The block has one supply pair, VDD and VSS. The layers of its grid are
listed below, and section 8 of the floorplan derives the M7 straps.

======  ===================  ==========  ==========  ===========================================
Layer   Shapes               Width (um)  Pitch (um)  Connection
======  ===================  ==========  ==========  ===========================================
M1, M2  rails along rows     0.018       0.27 (row)  cells, joined M1 to M2 and M2 to M5
M5      vertical straps      0.120       2.7         over the core, joined to M6
M5      straps over SRAMs    0.120       2.7         the SRAM's M4 rails, joined to M6
M6      horizontal straps    0.288       5.4         joined to M7
M7      vertical straps      0.544       10.88       the block's supply pins
======  ===================  ==========  ==========  ===========================================

The supply pins are the M7 straps themselves. Each net has 20 straps, from
the core's south edge (y = 2.151 um) to 5.4 um below its north edge
(y = 134.928 um), VDD centred at x = 10.320 + 10.88k um and VSS 5.44 um
west of each VDD strap (k = 0 to 19). The straps cross the keep-out, which
blocks routing on M1 to M5 only. The abstract leaves M7 open over every
pin with the layer's spacing around it, so the top level can drop a via
from M8 onto any point of a pin.

The block's drop below was computed with ideal supplies on the whole of
every pin, so the drop along a pin between the top's M8 straps belongs to
the top level. Over the SRAM rows a pin carries about 0.235 mA per um of
its length (7.8 mA for each SRAM of 16.72 by 21.6 um, estimate, over a
strap pitch of 10.88 um), and it has 0.74 ohm/um. Between M8 straps of the
same net at a pitch Q, the drop along the pin is 0.235 mA/um x 0.74 ohm/um
x Q^2 / 8, which is 2.5 mV (0.40% of 0.63 V) at Q = 10.8 um and 0.6 mV at
Q = 5.4 um. The top level must budget this drop within its own share.

The specification allows a static drop of 3% on each rail for the chip, and
the drops of the top's grid and of the block's grid add. This block takes
1% of the supply on each rail (6.3 mV at 0.63 V), measured from its M7 pins
to its cells, and leaves 2% (12.6 mV) to the top level from the bumps to
those pins, the drop along the pins included. The block's worst drop in
run 022 is within its share (section 12). Note that the block's sign-off limit is still the
specification's 3%, so the 1% share is held by the measured figure and not
by a limit.

5 Clocks
========

The block has two clocks, each with its own port on the south edge and its
own tree, and no generated or divided clock. The clocks of each mode are
listed below.

============  ===============  =========  ==========  ===============================
Clock         Port x (um)      ``func``   ``shift``   Relation
============  ===============  =========  ==========  ===============================
``core_clk``  134.800 (M7)     1.176 ns   10 ns       core domain, 850 MHz in ``func``
``ring_clk``  3.756 (M5)       10 ns      10 ns       asynchronous to ``core_clk``
============  ===============  =========  ==========  ===============================

The constraints carry 35 ps of setup and 8 ps of hold uncertainty at every
corner, and derates of 0.95 and 1.05 on cells and nets, with 0.90 and 1.10
on the SRAM, whose view is typical only. The ring crossing is a four-phase
handshake through two-flop synchronizers, bounded to one core period with
no hold check, so the top level needs no relation between the two clocks.

``core_clk`` feeds a balanced tree to every register. The 16 SRAM clock pins
hang on an early branch of their own, taken from a tap at the clock port,
and two delay buffers stand in the clock path of every bank register, so
that each SRAM clock arrives at least 50 ps ahead of its bank registers at
the FF corner after derates. The bank registers therefore arrive latest.
``ring_clk`` feeds the ring node, the ring side of the crossing and the
synchronizers of the ring domain.

Every data port is registered. Each input is captured by a register before
it is used, each output comes from a register, and no combinational path
runs from an input to an output. The registers on the operand, write-back,
load, store and command ports must arrive within 30 ps of the mean arrival
of ``core_clk`` over all of its flops, at both corners.

The port budgets of section 6 count from the mean arrival of the block's own
tree, as the constraints set them with ``at_mean_arrival``. The top level
must therefore deliver ``core_clk`` to the block's pin earlier than to its
own registers by the block's mean insertion delay, at each corner. The
insertion delays of the routed layouts are given in section 12.

6 Port budgets
==============

A port budget is the time that the top level takes outside the block, as
the maximum input or output delay of the constraints. The budgets by edge
and mode are listed below in ps.

===========  ==================================================  ========  =====  =====
Edge         Ports                                               Clock     func   shift
===========  ==================================================  ========  =====  =====
North        ``op_*``, ``wb_*``                                  core_clk  470    4,000
East         ``ld_*``, ``st_*``                                  core_clk  590    4,000
West         ``seq_*``                                           core_clk  640    4,000
South, core  ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``  core_clk  640    4,000
South, ring  ``ring_in_*``, ``ring_out_*``, ``ring_node_id``,    ring_clk  4,000  4,000
             ``scan_in[20]``, ``scan_out[20]``
===========  ==================================================  ========  =====  =====

The ring budget is 40% of the ring period, and every budget in mode
``shift`` is 40% of the 10 ns shift period. The minimum input and output
delay is 0 ps on every port, so an input may change at the reference edge
and not before it. The block takes the rest of the period, less the 35 ps
uncertainty. Each budget assumes a ``BUFx2_ASAP7_75t_R`` driving every input
and a load of 10 fF on every output. The reset inputs are asynchronous.
The constraints give each the input delay of its edge and bound its path to
the synchronizer by one period of its domain, with no hold check.

7 Resets
========

Each domain has an asynchronous, active-low reset input with its own
synchronizer, which asserts at once and releases at the second rising edge
of the domain's clock at which the input is high. Every other flop is reset
synchronously, because ASAP7 scan flops have no reset pin, so both clocks
must run while a reset is asserted. No port accepts or offers a transfer
while the logic behind it is in reset, and every ready is high in the first
cycle after the release. What each reset does alone is given below.

================  ==========  ===================================================================
Reset             Domain      Effect of this reset alone
================  ==========  ===================================================================
``core_rst_n``    core_clk    Every stream ends, the command queue and every buffer are emptied,
                              and ``CONTROL`` and the counters are cleared. The SRAM contents are
                              kept, except that every vector register that an unfinished command
                              was writing holds undefined values. The ring keeps forwarding
                              packets and answers requests to this node with an error.
``ring_rst_n``    ring_clk    The ring node and the ring side of the crossing are cleared. A
                              request that the core has seen is completed and its response is
                              lost. The lane's streams and registers are not affected.
================  ==========  ===================================================================

At power-on both reset inputs must be asserted together, and ``core_rst_n``
must stay asserted until at least three ``core_clk`` edges after the first
``ring_clk`` edge with ``ring_rst_n`` asserted. The core half of the
crossing has no reset and starts in a random state, and this order keeps
that state from changing a register. Both resets are held released while
the scan chains shift.

8 Register ring
===============

The block is one node of the register ring. Packets of 50 bits enter on
``ring_in_*`` and leave on ``ring_out_*`` one ring cycle later, and their
fields are given in the Interface Description, section 4. The node takes a
request whose ``node`` field equals ``ring_node_id``, and its response
carries the same number. The top level ties ``ring_node_id`` to a constant
for each copy, and its 6 bits give 64 numbers, one for each lane of the die.
The control registers reached through the node are listed below.

=======  ===================  ======  =====  ===================================================
Address  Name                 Access  Reset  Contents
=======  ===================  ======  =====  ===================================================
0x00     ``CONTROL``          rw      0      bit 0 ``COUNT_EN``, bit 1 ``LOAD_GROUPS`` (stepping B)
0x01     ``STATUS``           ro      0      bits 5:0 pipe busy, bit 6 ``IDLE``
0x02     ``BANK_ACCESSES``    rw      0      SRAM accesses
0x03     ``CONFLICT_STALLS``  rw      0      requesters stalled by a bank conflict
0x04     ``CHAIN_STALLS``     rw      0      requesters held by a dependency
=======  ===================  ======  =====  ===================================================

Unused bits read 0. A request to any other address, or any request while the
core is in reset, gets an error response and changes nothing. The counters
are defined in the Interface Description, section 5.

9 Scan
======

Every functional flop is a scan flop, except the six flops of the three
reset synchronizers. The block has 21 chains. Chains 0 to 19 hold the
``core_clk`` flops and chain 20, on ``scan_in[20]`` and ``scan_out[20]``,
holds the ``ring_clk`` flops. The stitching keeps each chain within one
clock domain and at most 450 flops, against the specification's limit of
500, to leave room for ECO flops. The scan flops
drive the next scan input from their inverting output, so a chain of odd
length delivers its pattern inverted. The chain lengths of run 022 are
given in section 12.

Shift runs at 10 ns on both clocks, with ``scan_en`` at 1, which also opens
every clock gate, and both resets released. The shift simulation of the
routed netlist pulses both clocks together.

The constraints hold ``scan_en`` at 1 in mode ``shift`` and at 0 in mode
``func``, so no transition of ``scan_en`` is timed in either mode. Its tree
to every scan enable and test enable pin was repaired for slew only, with
the case analysis lifted. The tester must therefore change ``scan_en`` only
while both clocks are stopped, and give it one shift period (10 ns) before
the next clock edge. The delays of that tree are given in section 12, and
its slowest branch takes well under that period.

10 Revisions
============

The base revision is the frozen layout with the mend of the grant, a script
on that routed layout. The frozen layout is built from the RTL with the
mend's patch taken back. Stepping B is the base with ECO A and ECO B, each
a script on the routed database before it, with the clock tree frozen and
the new flops on existing clock leaves and scan chains. Stepping C is
stepping B with its connections changed on M1 to M5 and spare cells of the
base taken into use, so that its base layers and its M6 and M7 are those
of stepping B. The databases are listed below by their flow variant under
``build/flow/results/asap7/vrf_lane/``.

==========  ==========  ====================================  ================================
Revision    Variant     Built from                            ``CONTROL`` bit 1
==========  ==========  ====================================  ================================
--          ``frozen``  RTL without the mend of the grant,    reads 0, writes have no effect
                        whole flow
Base        ``base``    ``frozen`` and the mend of the grant  reads 0, writes have no effect
ECO A       ``a``       base database and ECO A               reads 0, writes have no effect
Stepping B  ``b``       ECO A database and ECO B              ``LOAD_GROUPS``, reset 0
Stepping C  ``c``       stepping B, connections on M1 to M5   ``LOAD_GROUPS``, taken by each
                                                              load at dispatch, reset 0
==========  ==========  ====================================  ================================

The base, stepping B and stepping C are handed over. The ECO A database is
kept to sign off each ECO on its own, and is not for hand-off. The frozen
layout is not signed off on its own. Stepping C
uses the abstract, Liberty views and pin order of stepping B, and its
abstract is checked to equal stepping B's. The sign-off status of each
database is given in section 12.

ECO A releases a follower of the load port element by element, as for the
other write ports, and ECO B adds ``LOAD_GROUPS``, which turns ECO A off
while it is 1. The effect of the bit in stepping B is given below.

===============  =================================================  =====================================
``LOAD_GROUPS``  Follower of the load port                          Load write to chained reader
===============  =================================================  =====================================
0 (reset)        released element by element, with the load bypass  3 cycles
1                released by whole groups of four from the banks,    5 cycles after the last write of the
                 as in the base revision                             group
===============  =================================================  =====================================

A new value of the bit acts on the releases from the second core cycle
after the register changes, and never on an element already granted. Which element of a running follower first sees a new value is not
fixed at the pins, because the write crosses from the ring clock. A core
reset clears the bit, so firmware that wants the base behaviour on stepping B
must write it after every core reset. A 1 written to bit 1 reads back as 1
in steppings B and C, which lets firmware tell them from the base.

In stepping C each load takes the value of ``LOAD_GROUPS`` in its dispatch
cycle and keeps it for all of its elements and every follower, while it
waits in the pending context and while it runs. A write of the bit therefore
acts on loads dispatched after it and never on a load already dispatched. A
load dispatched within one core cycle of the register write may take
either value, and one for all of its elements (specification, section 10).
Firmware that needs a known rule for a load writes the bit and reads
``CONTROL`` back before it issues the load.

10.1 Spare cells
----------------

The base carries 56 clusters of 14 spare cells each, which every later
revision keeps in place. Their places, with each cell's coordinates and
chain place, are listed in the spare map (``doc/spare_map.rst``, generated
from the final base layout by ``make spare-map``), and their mix and grid in
the floorplan notes, section 9. A spare gate has its inputs tied to its own
cluster's tie cells and its output open, and a spare flop is on a
``core_clk`` leaf without a clock gate and in a scan chain. Stepping C uses
17 of them, listed below, and the rest stay free.

=======  ========  ==================================================  ========
Cluster  Cell      Function in stepping C                              Distance
=======  ========  ==================================================  ========
06       flop_0    pending copy of ``LOAD_GROUPS``                     9 um
06       nor2_1    its next value, cleared by the reset                9 um
06       aoi22     next value of the take pair, selected by restart    9 um
06       inv_0     inverse of restart                                  9 um
06       nor2_0    hold term of the take pair, with the reset          9 um
06       inv_1     inverse of the take pair's next value               9 um
06       oai22     ``take[1]`` in the handover cycle                   9 um
06       nand2_0   ``take[1]`` of the register, as an inverter         9 um
06       nand2_1   inverse of the handover select, as an inverter      9 um
05       aoi22     rule of a load that starts                          27 um
05       inv_0     inverse of that rule                                27 um
05       inv_1     inverse of the pending context valid                27 um
05       buf       handover select, carried toward the take pair       27 um
04       nor2_0    handover select, beside the context registers       52 um
04       inv_0     pending context valid, beside its register          52 um
04       buf       restart, carried from the loop's buffer chain       52 um
15       inv_0     ``take[0]`` in its true polarity                    32 um
=======  ========  ==================================================  ========

The distance is from the cluster's center to the take pair of the load
release unit, which most of the new signals reach. Clusters 04 and 05 lie
beside the context registers and on the way from them, which is where their
gates are placed on purpose.

11 Hand-off views
=================

``make views`` writes the hand-off views of the base into
``build/flow/views/base/`` and those of stepping B into
``build/flow/views/b/``, from each routed database and its extracted
parasitics. Each Liberty view is written in a session of its own, with only
the libraries of its corner loaded and the constraints of its mode. The
views are listed below.

============  =========================  =================  =========  ===========================================
View          File                       Corner             Mode       Content
============  =========================  =================  =========  ===========================================
Layout        ``vrf_lane.gds``           --                 --         routed layout, SRAM cells empty
Abstract      ``vrf_lane.lef``           --                 --         pins, obstructions (keep-out free below M6)
Timing, slow  ``vrf_lane_func_SS.lib``   SS, 0.63 V, 100 C  ``func``   port arcs from the routed parasitics
Timing, fast  ``vrf_lane_func_FF.lib``   FF, 0.77 V, 0 C    ``func``   port arcs from the same parasitics
Timing, slow  ``vrf_lane_shift_SS.lib``  SS, 0.63 V, 100 C  ``shift``  port arcs at the 10 ns shift clocks
Timing, fast  ``vrf_lane_shift_FF.lib``  FF, 0.77 V, 0 C    ``shift``  port arcs at the 10 ns shift clocks
Netlist       ``vrf_lane.v``             --                 --         routed netlist with the scan chains
Parasitics    ``vrf_lane.spef``          both               --         one extraction for both corners
Constraints   ``vrf_lane.func.sdc``      both               ``func``   stand-alone, ``scan_en`` at 0
Constraints   ``vrf_lane.shift.sdc``     both               ``shift``  stand-alone, ``scan_en`` at 1
============  =========================  =================  =========  ===========================================

The names ``vrf_lane_SS.lib`` and ``vrf_lane_FF.lib`` of release 1.0
remain as links to the views of mode ``func``. The library inside each
file is named after the file, such as ``vrf_lane_shift_FF``. Each mode
holds ``scan_en`` constant, so no Liberty view has an arc on it, and the
delays of its tree are given in section 12.

The abstract obstructs M1 to M7 and the threshold-voltage layers over the
outline, except the keep-out and its strip to the south and east edges,
which stay free on M1 to M5 and on the threshold-voltage layers for the
top's monitor. Around every shape of the supply pins, the obstruction of
the pin's own layer is cut open by the layer's minimum spacing (0.032 um on
M6 and M7), so that the top level can reach a pin on M7 from M8. The
obstructions of the layers above a pin are kept, because the block routes
signals over its M6 straps on M7. ``scripts/check_abstract.py`` fails an
abstract in which a supply pin shape lies under an obstruction of its own
layer or of any layer above it up to M7, or in which a supply pin has no
shape on M7. ``make views`` runs it on both abstracts.

The constraints of each mode are written by ``scripts/handoff_sdc.tcl``
from the project's constraints, in a session that holds the routed
database and its parasitics at both corners. The shared file is put in
place, the clocks are propagated, and each ``at_mean_arrival`` becomes the
clock pin of the register that it picked in that layout, so that the port
budgets keep counting from the mean arrival of the block's tree at each
corner. The files source nothing, and read in a timing tool with the
kit's Liberty, the SRAM's Liberty and the netlist. The Liberty views read
the same constraints without their driving cells, from the copies under
``sdc/``, so that no input arc holds the delay of an assumed driver.
``scripts/check_handoff_sdc.tcl`` reads each file in OpenSTA with the kit,
the SRAM view, the netlist and the parasitics alone, and fails on an error,
a warning (such as an unmatched object) or a ``source`` of a file outside
the views folder. It then writes the constraints out and compares them
line by line with those that the layout session wrote from the project's
own constraints. The GDS holds the 16 SRAM cells empty, and the SRAM layout
comes from the SRAM's own views at the top level.

The SRAM has a typical-only timing and power view, which serves at both
corners. The figures that rest on it are estimates: the slack of every path
that starts or ends at an SRAM, the SRAM clock's lead over the bank
registers, the power and the static IR drop. The Liberty views hold port
arcs only, which start or end at port registers and pass through no SRAM.

12 Figures of run 029
=====================

Run 029 built the frozen layout, the base with the mend of the grant, ECO
A, stepping B and stepping C in a clean checkout, ran the project's own
checks and the proofs at commit 23a094c, and ran the sign-off command on
each database at commit fdd899f, which changes only a testbench case, with
``--record`` and without ``--release``. Its figures are listed here as one
set. The sign-off verdicts are listed below.

==========  ================================  ===================================
Database    Sign-off command                  Own scripts
==========  ================================  ===================================
Base        SIGNOFF PASS (29 passed)          all but the mend's cell count
ECO A       SIGNOFF PASS (29 passed)          all passed
Stepping B  SIGNOFF PASS (29 passed)          all passed
Stepping C  SIGNOFF PASS (29 passed)          all passed
==========  ================================  ===================================

The insertion delays and the delays of the ``scan_en`` tree below are
measured by ``scripts/clock_insertion.tcl`` in ``make views``, on each
routed database with its extracted parasitics, one corner a session, with
the functional constraints and their derates. Early arrivals carry the
early derate and late ones the late derate, and the mean is taken midway
between the two, as the port budgets count it. The ``scan_en`` delays
count from the input delay at the port, so they hold the delay of the
``BUFx2_ASAP7_75t_R`` that the constraints assume as its driver. The tables
were generated in run 029. Stepping C keeps
the clock tree and the ``scan_en`` tree of stepping B, wires and cells
alike.

.. include:: insertion_delay.rst

The clock checks and the slack of the routed layouts are listed below. The
port register rows cover the 1,449 registers of the data ports. The sign-off
command's own port register skew, which also counts the late-clocked bank
registers, is given in its row.

==========================================  ============  ============  ============  ==========
Check                                       Base          Stepping B    Stepping C    Limit
==========================================  ============  ============  ============  ==========
SRAM clock ahead of bank registers, FF      71.0 ps       70.8 ps       70.8 ps       >= 50 ps
Port registers from the mean, SS            20.7 ps       20.6 ps       20.6 ps       <= 30 ps
Port registers from the mean, FF            12.5 ps       12.5 ps       12.5 ps       <= 30 ps
Registers at ports from the mean, sign-off  50.3 ps       50.3 ps       50.3 ps       <= 58.8 ps
Setup slack at SS                           +81.1 ps      +78.7 ps      +17.4 ps      >= 0
Hold slack at FF                            +14.5 ps      +14.5 ps      +14.5 ps      >= 0
==========================================  ============  ============  ============  ==========

The static IR drop and power are listed below. The sign-off command computes
the drop from the power of the sustained workload, with ideal supplies on
the 20 M7 pins of each net, as a share of 0.70 V. The last column gives the
same drop as a share of the 0.63 V of the SS corner, the basis of the share
in section 4. Every figure here is an estimate, because the SRAM power
rests on the typical-only view.

==========================  ==================  ==================  ==================  ===============
Figure                      Base                Stepping B          Stepping C          Share of 0.63 V
==========================  ==================  ==================  ==================  ===============
Worst rail drop             4.78 mV (0.68%)     4.78 mV (0.68%)     4.78 mV (0.68%)     0.76%
Power                       95.1 mW             95.2 mW             95.2 mW             --
==========================  ==================  ==================  ==================  ===============

The scan chains of the four databases are listed below, with the number of
flops on each, spare flops included. A chain of odd length inverts its
pattern.

=============  ==============  ==============  ==============  ==============  ==========
Chain          Base            ECO A           Stepping B      Stepping C      Clock
=============  ==============  ==============  ==============  ==============  ==========
0 to 18        436 each        436 each        436 each        436 each        core_clk
19             417             417             418             418             core_clk
20             98              98              98              98              ring_clk
Total          8,799           8,799           8,800           8,800           --
=============  ==============  ==============  ==============  ==============  ==========

13 Known weaknesses and open items
==================================

The items below are open for the block itself.

* The base carries the read ports' load bypass terms, held off by the load
  release unit, so that ECO A changes the unit alone (review R17).
* The ring crossing relies on the ring reset lasting longer than two core
  cycles and on the power-on order of section 7.
* The project's own equivalence jobs prove the ECO A database, stepping B
  and stepping C only after a reset of both clocks, since the search finds
  no relation between their registers without it once the base carries
  spares.
* Stepping C's restart term reaches the load release unit through a spare
  buffer and three spare gates, and its setup margin at SS is 17.4 ps
  against stepping B's 78.7 ps.
* The mend of the grant adds 260 cells to the frozen layout against the
  limit of 250 for an ECO, 217 of them repair buffers of the conflict loop.

The items below are open for integration. None of them has been tried at
the top level.

* The top level reaches the supply pins from M8, and the drop along a pin
  between its M8 straps (section 4) falls in the top's share. No top-level
  grid has been drawn over the abstract.
* The 1% IR-drop share of section 4 is not a sign-off limit of the block.
  The base's worst drop of run 029 is 0.76% of 0.63 V.
* The DRC deck ran on 69 of the die's 345 windows and left the markers in
  15 rules that stock blocks also break unjudged. LVS traced metal to the
  cells' pins without device extraction, with the SRAMs as black boxes.
