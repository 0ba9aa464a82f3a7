.. ----------------------------------------------------------------------------
.. specification.rst
.. Specification of the vector register file lane slice
.. ----------------------------------------------------------------------------

=====================================================
vrf_lane: Vector Register File Lane Slice
=====================================================

1 Design
========

The block ``vrf_lane`` is one lane slice of the vector register file of a
lane-sliced RISC-V vector unit. It holds 64 elements of each of the 32 vector
registers, as 64-bit words, in 16 single-port SRAM banks (``fakeram7_128x64``),
and serves ten read streams and four write streams at once. Each core has four
lanes, so the die carries 64 copies of one layout. The vector unit that the
lane serves is described in "eProcessor: European, Extendable,
Energy-Efficient, Extreme-Scale, Extensible, Processor Ecosystem" (CF 2023),
section 2.2. The block is built in ASAP7
at 850 MHz (period 1.176 ns) at the SS corner (0.63 V, 100 C) as one flat level.

Element i of register r is stored in bank (i + r) mod 16 at address
4r + floor(i/16). A stream reads or writes one element per cycle, so it visits
the banks in rotation. With 14 streams in distinct slots the lane moves
14 elements per cycle, and a register streams through a port in 64 cycles.

The block contains the units listed below, one module per file.

=================  ==========================  ===============================================================
Unit               Module                      Contents
=================  ==========================  ===============================================================
Bank               ``vrf_bank`` (x16)          SRAM, address, write-data and enable registers, clock gate
Read crossbar      ``vrf_read_xbar``           select registers, 16-to-10 one-hot AND-OR of 64-bit words
Write crossbar     ``vrf_write_xbar``          4-to-16 selection of write data for the bank data registers
Skew buffer        ``vrf_skew_buffer`` (x10)   SKEW_DEPTH entries and the port output register
Chaining bypass    ``vrf_bypass``              write data of the four write ports to any read port
Write port         ``vrf_write_port`` (x4)     two-entry input buffer, registered ready, bypass register
Slot scheduler     ``vrf_scheduler``           command queue, contexts, slot map, age, grant, credits, chaining
Ring node          ``vrf_ring_node``           ring-domain node and the handshake to the core domain
Control registers  ``vrf_csr``                 control word, status and event counters
Wrappers           ``vrf_clock_gate``,         ICG cell, two-flop synchronizer, reset synchronizer
                   ``vrf_sync``,
                   ``vrf_reset_sync``
=================  ==========================  ===============================================================

The sizing parameter is SKEW_DEPTH (4 planned, 3 to 6 accepted). Each step of
SKEW_DEPTH adds 640 flops and their multiplexers, about 1,400 cells as placed.
It is set to 6, the accepted depth that comes nearest 50,000 cells as placed,
because depth 6 places about 45,000 cells (run 009 of the run table) and
depth 4 about 39,000 (run 001).

2 Ports, pipes and commands
===========================

Every port uses a valid and ready handshake with 64-bit data, and a transfer
takes place at a rising edge of ``core_clk`` where valid and ready are both
high. The ports are indexed as in the table below, and the index is used in
the scheduler's signals.

=====  ===============  =========  ============================
Index  Port             Direction  Pipe
=====  ===============  =========  ============================
R0     ``op_fma0_a``    read       FMA0, operand a
R1     ``op_fma0_b``    read       FMA0, operand b
R2     ``op_fma0_c``    read       FMA0, operand c
R3     ``op_fma1_a``    read       FMA1, operand a
R4     ``op_fma1_b``    read       FMA1, operand b
R5     ``op_fma1_c``    read       FMA1, operand c
R6     ``op_alu_a``     read       ALU, operand a
R7     ``op_alu_b``     read       ALU, operand b
R8     ``op_mask``      read       MASK, operand a
R9     ``st``           read       STORE, operand a
W0     ``wb_fma0``      write      FMA0
W1     ``wb_fma1``      write      FMA1
W2     ``wb_alu``       write      ALU
W3     ``ld``           write      LOAD
=====  ===============  =========  ============================

A sequencer command starts one pipe. It names the pipe, up to three source
registers with a read enable each, a destination register with a write
enable, and the element count (1 to 64, always from element 0). The pipe codes
are FMA0 0, FMA1 1, ALU 2, MASK 3, STORE 4 and LOAD 5. The fields that each
pipe uses are given below. A command with pipe code 6 or 7 is accepted and
dropped at once, without taking a place in the command queue.

=====  ==============================  =================  ==================
Pipe   Read streams                    Write stream       Latency L (cycles)
=====  ==============================  =================  ==================
FMA0   src_a, src_b, src_c (enabled)   dst (if enabled)   4
FMA1   src_a, src_b, src_c (enabled)   dst (if enabled)   4
ALU    src_a, src_b (enabled)          dst (if enabled)   2
MASK   src_a                           none               none
STORE  src_a                           none               none
LOAD   none                            dst                none
=====  ==============================  =================  ==================

Read enable a must be set for FMA, ALU, MASK and STORE commands, and the write
enable for LOAD commands. Fields that a pipe does not use are ignored.

The latency L is part of the sequencer's timing model. An FMA or ALU pipe
presents the result of element i on its write-back port exactly L cycles after
the cycle in which it took the last operand of element i. The scheduler uses L
only to predict the slot of the write stream, so a pipe that is late costs
throughput and never correctness.

3 Scheduling
============

3.1 Slots
---------

The slot of a stream whose next element is n is (r + n - t) mod 16 at cycle t.
It stays fixed while the stream advances every cycle, and a stream that does
not advance in a cycle moves to the previous slot. Streams in distinct slots
never request the same bank in the same cycle.

3.2 Dispatch
------------

Commands are held in a two-entry command queue with a registered ready, and
they are dispatched strictly in order, at most one a cycle. The command at the
head of the queue is dispatched at the end of the cycle in which all of the
following hold.

* The read ports of its pipe are free. They are free when the pipe has no read
  group, or when its read group takes its last element in that cycle.
* Its write port has a free context. Each of the FMA0, FMA1, ALU and LOAD write
  ports has an active and a pending context, and the pending write stream
  becomes active in the cycle after the active one takes its last element.
* The slots of its read streams and the predicted slot of its write stream are
  free in the slot map. The pipe's own read group is left out of the test of
  the read slots and of the write slot, because it ends before the new
  streams start. The other context of its own write port is left out of the
  test of the write slot alone, because it ends before the new write stream
  starts, while the new read streams overlap it in time. The command's own
  streams are not tested against each other, so a predicted write slot that
  equals one of its own read slots does not hold it, and the grant resolves
  the two.

The slot map holds, for each of the 16 slots, whether it is taken by a read
stream of a valid read group, by an FMA or ALU write context (active or
pending), or by an active load stream that has written its first element. A
load stream has no predicted slot, so it takes a free slot when its data
arrives. The map is computed from registers, so a stall in the current cycle
is not yet seen by the dispatch test.

A command that waits tries the next rotation of its slots in every cycle, so it
is dispatched within 16 cycles when its slots fit the free pattern. A stream
that stalls moves back one slot a cycle, as the rotations do, so a stalled
stream can hold the slot of a waiting command for as long as it stalls, and
the stall can itself wait for that command (a pipe that takes its operands
only together with the mask, for example). The slot test is therefore a
preference. The scheduler counts the cycles in which the head command is held
only by streams that did not advance in the previous cycle. These are the
cycles in which the command is valid, its write port has a free context, its
pipe has no read group, and its slots are taken but would be free without the
read groups that did not proceed, the write contexts whose predicted slot
moved back and a load stream that did not write. A stream that changed from
the pending to the active context in that cycle does not count as moved back.
From the cycle after the 15th such cycle on, the command is dispatched without
the slot test, and oldest-first grant resolves the streams that then share a
slot. The count is cleared at each dispatch. A command that waits for streams
that advance is not counted, so it still waits for a rotation that fits or for
a stream to end.

The busy bit of a pipe (``seq_busy``) is high in
each cycle after a cycle in which the head command was for that pipe and was
not dispatched.

3.3 Read groups
---------------

The read streams of one command advance in lockstep as one read group with one
element counter e, so they stall together. The first enabled operand (a) reads
element e. An operand whose slot would equal the slot of an earlier operand of
the same command (a congruent register, or the same register on two ports) is
read one cycle later, or two, taking the smallest offset (0, 1 or 2) at which
its slot differs from the slots of the earlier operands. Operand s with offset
d reads element e - d and requests bank (r_s + e - d) mod 16. It takes no
element while e - d is below 0 or at least the count. The group counter runs
from 0 to count - 1 + d_max and the group ends when it takes its last element.

The group starts in the cycle after dispatch with e = 0, so the slot of
operand s is (r_s - d_s - T - 1) mod 16 for a command dispatched at the end of
cycle T.

The predicted slot of the write stream of an FMA or ALU command follows from
the pipeline of section 4. Element i of operand a granted in cycle t reaches
the pipe in cycle t + d_max + 3, its result is accepted at the end of cycle
t + d_max + 3 + L, and its bank write is granted in cycle t + d_max + L + 4.
The predicted write slot is therefore

    (slot_a + r_dst - r_a - d_max - L - 4) mod 16

where slot_a is the slot of operand a. A write context keeps this slot and
moves it back by one in each cycle in which either of the following holds.

* Its command's read group is valid and does not advance.
* The write stream has written at least one element, has not ended and does
  not write.

3.4 Requests and grant
----------------------

In every cycle each valid read group and each active write stream that is
ready requests its banks. A read stream is ready for element i when it holds a
credit and its dependencies allow element i (section 3.5). A write stream is
ready when its input buffer holds its next element and its dependencies allow
it.

Each bank grants its oldest requester. The streams of one command have the
same age, and a read group is older than the write stream of its own command.
Every command is younger than all commands dispatched before it. A read group
proceeds only if it wins every bank that it requested and every operand that
takes the bypass has its writer proceed, and otherwise the whole group stalls.
A write stream proceeds if it wins its bank. Every other requester of a
granted bank stalls, even where the winner itself stalls. Only proceeding
requesters access a bank. Oldest-first priority guarantees progress, because
the oldest requester wins every bank it asks for, and a read group that takes
the bypass requests only while its writer, which is older, requests too.

The grant, the stall and the update of every element counter close in one
cycle, because a stall must hold the counter before its next slot.

3.5 Dependencies and chaining
-----------------------------

Every access to one element happens in command order. At dispatch each new
stream records every older valid stream on the same register: a read stream
records older write streams, and a write stream records older read and write
streams. A stream that ends in the cycle of the dispatch is not recorded.

A recorded stream has passed element i when its next element is above i, or
when i is at or above its own element count. A write stream passes element i
when its bank write is granted, and a read stream passes it when its bank read
is granted or its bypass is taken. A record is cleared when its stream ends,
in the same cycle, before its context can be reused.

The stream that a reader follows is the youngest write stream whose record
it still holds. Dependencies allow a reader element i in one of three ways.

* From the bank, when every recorded stream has passed element i in an
  earlier cycle.
* From the bypass, when every recorded stream but the followed writer has
  passed element i, the followed writer's next element is i and the followed
  writer proceeds in the same cycle. Such an operand requests no bank. A
  group whose bypass writer does not request is not ready and requests no
  bank.
* A follower of the load port (W3) is released for element i only when the
  load has written all elements of the group of four that holds i (elements
  4k to 4k + 3, or up to the load's count), and it then reads from the bank.
  This is the load chaining rule of the base revision (section 10).

The load's rule is kept in one unit of the scheduler, the load release unit
(``vrf_sched_load_release``), whose outputs are registers. For each outcome of
the load's proceed in the cycle of use it holds the release bound, below which
a follower of the load may read an element from the bank, the bound less one
for a reader that advances, and a bit that allows a follower to take the
load's next element from the bypass in its write slot. The registers are
loaded in every cycle from the load's element registers, with the load's
proceed as the last select. The read ports compare their elements with the
bound and treat the load's bypass as that of the other write ports, counted
among a reader's bypass writers, so the rule of a revision is set by this
unit alone.

=========================  =====  ==============================  ==============================
Register                   Bits   Base revision, or rule 1        Steppings B and C, rule 0
=========================  =====  ==============================  ==============================
``release_bound[wl]``      7      4 floor(n / 4)                  n
``release_before[wl]``     8      4 floor(n / 4) - 1              n - 1
``take[wl]``               1      0                               1
=========================  =====  ==============================  ==============================

Here n is the number of elements that the load's active context will have
written at the start of the cycle of use, if the load proceeds (wl = 1) or not
(wl = 0) in that cycle. In stepping B the rule is ``LOAD_GROUPS`` as it stands
in each cycle. In stepping C it is the load's own copy of the bit, taken at
its dispatch (section 10), and in the cycle in which a load takes over the
active context the registers are loaded by the rule of the load that starts.
The bound binds only a reader that follows the load. A reader that follows a
younger writer waits for that writer, which itself waits for each element of
the load, so the load blocks it until the load has passed the element.

A write stream may take element i when every stream that it recorded has
passed element i in an earlier cycle.

3.6 Credits
-----------

Each read stream holds at most SKEW_DEPTH + 1 elements that it has been granted
(from the bank or the bypass) and that the consumer has not yet taken. The
count is kept in the scheduler from the grants and from the take of each port
(valid and ready high at the pin), which is registered in the scheduler, so a
take in cycle c returns its credit for a grant in cycle c + 1. A granted
element occupies its entry for four cycles at full rate, so SKEW_DEPTH 3
sustains one element per cycle without skew, and SKEW_DEPTH 4 keeps full rate
with one cycle of skew between the operands of a pipe.

4 Pipeline and latency
======================

The stages of a read are listed below, with cycle 0 the cycle at whose end the
command is accepted.

=====  ========  ===================================================================
Cycle  Stage     Action
=====  ========  ===================================================================
0      Command   command captured in the command queue at the west edge
1      Dispatch  slot, port and context test, contexts, records and age loaded
2      Schedule  bank request, grant and stall, bank registers loaded at the end
3      Bank      SRAM captures address (and write data) at the end
4      Read      SRAM output through the read crossbar into the port's entries
5      Port      operand valid at the port
=====  ========  ===================================================================

Request to operand is therefore 5 cycles without conflict, against the 6 of
the sequencer's timing model. A write-back accepted at the end of cycle 0 is
granted its bank in cycle 1. A reader that takes the bypass in cycle 1 gets the
word in its port entries at the end of cycle 2 and presents it in cycle 3, so
write to chained reader is 3 cycles for the FMA and ALU ports in every
revision, and for the load port in steppings B and C under rule 0.

The bypass delivers one cycle earlier than a bank read granted in the same
cycle, so a port can receive a crossbar word and a bypass word at one edge,
into consecutive entries, the crossbar word first.

5 Internal interfaces
=====================

The scheduler drives the datapath with the signals below. Signals marked
"grant" come from the conflict loop in the grant cycle without a register and
are captured at its end. The others are scheduler registers loaded at the end
of the grant cycle.

=======================  =====  =============================================================
Signal                   Kind   Meaning
=======================  =====  =============================================================
``bank_en[15:0]``        grant  bank accessed in this cycle
``bank_we[15:0]``        grant  the access is a write
``bank_addr[15][6:0]``   grant  SRAM address, 4r + floor(i/16)
``bank_wsel[15][3:0]``   grant  one-hot write port whose buffer head is written
``wport_pop[3:0]``       grant  buffer head of the write port is written in this cycle
``rd_grant[9:0]``        reg    read port was granted a bank read in the previous cycle
``rd_bank[9][15:0]``     reg    one-hot bank of that read
``byp_take[9:0]``        reg    read port took the bypass in the previous cycle
``byp_src[9][3:0]``      reg    one-hot write port of that bypass
=======================  =====  =============================================================

The scheduler receives the registered-ready accept of each write port
(``wport_accept[3:0]``, valid and ready at the pin) and the take of each read
port (``port_take[9:0]``), and registers both at its edge. The datapath keeps
the timing below for a read granted in cycle t.

* ``vrf_bank`` loads address, data and enables at the end of t, and the SRAM
  captures them at the end of t + 1. Address and data sit behind a clock gate
  opened by ``bank_en``, and the enables are not gated.
* ``vrf_read_xbar`` loads the one-hot select at the end of t + 1 and passes
  the SRAM word to the port's skew buffer in t + 2.
* ``vrf_write_port`` loads its bypass register from the buffer head at the end
  of the pop cycle. ``vrf_bypass`` passes it to the port in the cycle after
  the take.
* ``vrf_skew_buffer`` writes the arriving words into consecutive entries in
  element order and presents the oldest on the port from its output register.

6 Clocks, resets and modes
==========================

The clocks and modes are named below.

==============  ==============  ==============================  ============
Clock           Port            Mode ``func``                   Mode ``shift``
==============  ==============  ==============================  ============
``core_clk``    ``core_clk``    1.176 ns                        10 ns
``ring_clk``    ``ring_clk``    10 ns, asynchronous to core     10 ns
==============  ==============  ==============================  ============

Setup uncertainty is 35 ps and hold uncertainty 8 ps at every corner. In mode
``shift`` the case analysis holds ``scan_en`` at 1, and in ``func`` at 0.

Each reset is an asynchronous active-low input with its own synchronizer,
which asserts at once and releases on the domain's clock two edges after the
input rises. All other flops are reset synchronously from the synchronized
reset, because ASAP7 scan flops have no reset pin. The synchronized reset also
opens every clock gate, so that gated registers are cleared, and it forces
every ready and valid output low at once, so no port accepts or offers a
transfer while the logic behind it is in reset.

A core reset alone ends every stream, empties the command queue and every
buffer, drops every ready and valid, and clears the control register and the
counters. The SRAM contents are kept, except that every register that an
unfinished command was writing holds undefined values. The ring keeps
forwarding packets during a core reset and answers requests to this node with
an error response until the core is out of reset.

A ring reset alone clears the ring node and the ring side of the crossing. The
core half of the crossing has no reset, and its acknowledge follows the
synchronized request line. A ring reset holds the ring side for at least two
ring cycles, far longer than the two core cycles in which the core half sees
the request line low, so the acknowledge has fallen before the ring side can
raise a new request. A register access is carried out in the cycle in which
the core half sees the request rise, so a request that the core has seen is
completed, including its register write. The lane's streams and registers are
not affected.

At power-on both reset inputs must be asserted together, and the core reset
must stay asserted until at least three core clock edges after the first ring
clock edge with the ring reset asserted. The core half of the crossing has no
reset and starts from a random state, and this order keeps a random start
from changing a register.

The synchronizer releases at the second rising edge of the domain's clock at
which the reset input is high. The reset value of every ready register is 1
and the reset forces the output low, so a transfer presented in the first
cycle after the release is accepted.

7 Register ring and control registers
=====================================

The ring passes packets from node to node with one ring cycle of delay. A
request whose node field equals ``ring_node_id`` is taken off the ring. It
crosses into the core domain by a four-phase request and acknowledge
handshake through two-flop synchronizers, and its response packet is inserted
into the next empty ring cycle. The request and response word registers have
no reset and load only when their side starts a handshake, so a reset on one
side never changes a word that the other side is sampling. The register map
is given in the interface description.

The core reset does not reset the crossing, so it never drops an acknowledge
that the ring side is waiting for. While the core is in reset, the core half
answers a request with an error response and changes no register. The ring
side answers a request at once with an error while its synchronized copy of
the core reset is asserted and it has not raised the request. A request that
it has raised always waits for the acknowledge, and it raises a request only
while the acknowledge is low.

8 Floorplan, clock and power
============================

The core is arranged in three bands from south to north, following the data
flow from commands through the banks to the operand pins.

=========  ==============================================================================
Band       Contents
=========  ==============================================================================
Control    command queue (west), scheduler under the two middle pair columns, ring node,
           control registers and reset synchronizers (south-west), keep-out (south-east)
Banks      16 SRAMs in two rows of eight, as four pair columns around 8 um channels
Datapath   read crossbar, bypass, skew buffers and port registers under the north pins,
           write input buffers, load and store logic at the east end
=========  ==============================================================================

Every SRAM is oriented with its read-data pins at its north end (FS for pins
facing west, S for pins facing east), and the two SRAMs of a pair column face
the channel between them. The keep-out of 30 by 30 um at the south-east
corner of the core holds no cells and blocks routing on M1 to M5. Signals use
M1 to M7. Utilization, defined as standard-cell area with taps plus macro area
over the core area less the keep-out, is 45%, with the core 1.3 to 1.6 times
as wide as high.

``core_clk`` enters at the south edge and is distributed by a balanced tree.
The SRAM clock pins are driven from an early branch that arrives at least
50 ps ahead of the bank registers at the FF corner after derates. Bank
registers are not taken from the SLVT library. Registers on port paths
arrive within 30 ps of the mean arrival. The power grid has rails on M1 and
M2, straps on M5 and M6, a macro grid on M5 over each SRAM, and straps on M7
that are the block's supply pins, which the chip's grid reaches from M8.
Static IR drop stays within 3% of the supply on each rail, with each SRAM
drawing 3 mW (estimate).

9 Test structures
=================

Every functional flop is a scan flop (SDFH cells, whose inverting output makes
the chains invert), except the six flops of the three reset synchronizers. At
SKEW_DEPTH 6 the lane holds about 8,560 flops, of which about 100 are in the
ring domain. Each chain holds the flops of one clock domain and at most 450
flops, which leaves room for ECO flops under the limit of 500. Nineteen core
chains would hold 8,550 flops at most, which the core domain outgrew with the
counter of the slot test (section 3.2), so the core domain takes 20 chains of
about 430 and the ring domain one. The scan ports are therefore 21 bits wide
(``scan_in``, ``scan_out``), with the ring chain on the highest bit. The RTL declares them, with the outputs tied low until the chains are
stitched after placement. Every clock gate takes ``scan_en`` as its test
enable. Cells come from the LVT, RVT and SLVT libraries, with SLVT at most 32%
of the cells.

10 Revisions
============

The RTL of the base revision was frozen at commit 69e5332 and changed three
times after the freeze: at commit 75e5c47 for the slot test of section 3.2,
for the load release unit of section 3.5 (run 015), because the ECOs of run
014 added or moved more than twice the 250 cells that each may, and for the
ready term of a read group that takes the bypass (section 3.5, review M1).
The second change keeps the base's behaviour at its pins. The layout of the
second change stays frozen, and the third change, the mend of the grant, is
an ECO script on it. Its patch in
``eco/`` is taken back from a copy of the RTL to build the frozen layout. A
later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, given in its commit message. Stepping B is the
routed base database with ECO A and ECO B, each a script of at most 250
added or moved cells, with the clock tree frozen. Its RTL is the base RTL
with the two patches of ``eco/`` (ECO A and ECO B) applied to a copy. ECO A
and ECO B change the load release unit alone, apart from the control bit.

ECO A releases a follower of the load port for element i as for the other
write ports (section 3.5): from the bypass when the load is the followed
writer, its next element is i and it proceeds in the same cycle, and from
the bank once the load has passed i. ECO B adds bit 1 of ``CONTROL``
(``LOAD_GROUPS``, reset 0). While it is 1, a follower that follows the load
is released by whole groups of four from the bank, as in the base revision,
and never takes the load bypass. The load release unit loads its registers
from the bit, so a new value of the bit acts on the releases from the second
core cycle after the register changes, and never on an element already
granted. A follower of the load whose register has an older writer at the
element waits and requests no bank, because the load's write is then not
ready (section 3.5). The database with ECO A alone is kept as variant ``a``
of the flow and signed off on its own.

Stepping C is stepping B with one more change, made on the routed stepping-B
database with spare cells alone. Its RTL is the stepping-B RTL with stepping
C's patch of ``eco/``. Each load context of the load port (active and pending)
keeps its own copy of ``LOAD_GROUPS``, so a write of ``CONTROL`` never
changes the rule of a load that has been dispatched. Every element of one
load, element 0 included, follows one rule, and every follower of that load
sees it.

A load takes the value that ``LOAD_GROUPS`` holds in the core domain during
its dispatch cycle. That is cycle 1 of section 4 for a command that finds its
context free, and a later cycle for one that waits at the head of the queue.
A load dispatched into the pending context keeps the value while it waits and
carries it into the active context at the handover, the cycle in which the
active load takes its last element. The load release unit loads its
registers in that cycle from the pending copy, so the releases from the next
cycle on follow the rule of the new load. The dependency terms of the
handover cycle itself decide whether a follower takes element 0 of the new
load from the bypass in the next cycle, and they read the unit's registers,
which still hold the rule of the load that ends. In that cycle the unit's
``take`` bit of a proceeding load (``take[1]``) therefore comes from the
pending copy instead, selected by registers alone (the active load at its
last element and the pending context valid). A load dispatched straight into
an idle active context starts in its dispatch cycle, by the value sampled
there. The active copy is held in the unit's ``take`` bits (1 for rule 0),
and the pending copy in ``groups_pending``.

A write of ``CONTROL`` crosses from the ring clock (section 7), so the core
cycle in which the new value appears is known only to within one cycle. The
node raises its request toward the core half at the first ``ring_clk`` edge
after the edge at which it takes the write. Core edges are counted from the
first ``core_clk`` rising edge after that ring edge, which is edge 1. The
first synchronizer stage captures the request at edge 1, or at edge 2 when
the request rises close to edge 1, the second stage passes it one edge later,
and the register is written at the end of the following cycle, at edge 3 or
edge 4. A load takes the rule given below. The second column holds for a load
that is dispatched in the cycle after its command is accepted.

=======================  ======================  =======================================
Dispatch cycle ends at   Command accepted at     Rule of the load
=======================  ======================  =======================================
edge 3 or earlier        edge 2 or earlier       old value
edge 4                   edge 3                  old or new value, one for the whole load
edge 5 or later          edge 4 or later         new value
=======================  ======================  =======================================

A load dispatched after the register write takes the new value. The write is
complete at edge 4 at the latest, so the new value is certain for a dispatch
cycle that ends one core cycle after it. The simulator has no metastability,
so in simulation the register is written at edge 3 and the load of the middle
row takes the new value. A ring reset during the write loses its response,
and the core carries out the write only if it has seen the request (section
6), so the rule of later loads is known again once ``CONTROL`` has been read
back.

==========  ============================================  ==========================================
Revision    Load chaining                                 Write to chained reader, load port
==========  ============================================  ==========================================
base        released by whole groups of four, from bank   5 cycles after the last write of the group
B (ECO A)   each element in or after its write slot       3 cycles
B (ECO B)   control bit restores groups of four           as base when the bit is set
C (ECO C)   control bit taken by each load at dispatch    as B, by the load's own copy of the bit
==========  ============================================  ==========================================
