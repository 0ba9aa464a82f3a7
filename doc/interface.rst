.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, packets and registers of vrf_lane
.. ----------------------------------------------------------------------------

=====================================
vrf_lane: Interface Description
=====================================

1 Ports
=======

Every signal is synchronous to ``core_clk`` except the ring signals, which are
synchronous to ``ring_clk``, and the two resets. Every input is captured by a
register before it is used, every output comes from a register, and no
combinational path runs from an input to an output. The ports are listed
below by edge.

=========================  =====  =====  =====  ===============================================
Port                       Dir    Width  Edge   Description
=========================  =====  =====  =====  ===============================================
``core_clk``               in     1      south  core clock, 850 MHz
``core_rst_n``             in     1      south  core reset, asynchronous, active low
``seq_cmd_valid``          in     1      west   command valid
``seq_cmd_ready``          out    1      west   command queue has room
``seq_cmd_pipe``           in     3      west   pipe code
``seq_cmd_src_a``          in     5      west   source register a
``seq_cmd_src_b``          in     5      west   source register b
``seq_cmd_src_c``          in     5      west   source register c
``seq_cmd_read_en``        in     3      west   read enables of c, b, a (bits 2, 1, 0)
``seq_cmd_dst``            in     5      west   destination register
``seq_cmd_write_en``       in     1      west   write enable
``seq_cmd_count``          in     7      west   element count, 1 to 64
``seq_busy``               out    6      west   pipe busy, bit = pipe code
``op_fma0_{a,b,c}_*``      --     66     north  FMA0 operands (valid out, ready in, data out)
``op_fma1_{a,b,c}_*``      --     66     north  FMA1 operands
``op_alu_{a,b}_*``         --     66     north  ALU operands
``op_mask_*``              --     66     north  mask operand
``wb_fma0_*``              --     66     north  FMA0 write-back (valid in, ready out, data in)
``wb_fma1_*``              --     66     north  FMA1 write-back
``wb_alu_*``               --     66     north  ALU write-back
``ld_*``                   --     66     east   load write (valid in, ready out, data in)
``st_*``                   --     66     east   store data (valid out, ready in, data out)
``ring_clk``               in     1      south  ring clock, 100 MHz, asynchronous to core
``ring_rst_n``             in     1      south  ring reset, asynchronous, active low
``ring_node_id``           in     6      south  node number of this lane, static
``ring_in_*``              in     50     south  ring packet from the previous node
``ring_out_*``             out    50     south  ring packet to the next node
``scan_en``                in     1      south  scan shift enable, test enable of clock gates
``scan_in``                in     21     south  scan chain inputs
``scan_out``               out    21     south  scan chain outputs
=========================  =====  =====  =====  ===============================================

The port budgets outside the block are 470 ps on the north edge, 590 ps on the
east edge, 640 ps on the west edge and 40% of the ring period on the ring
ports.

2 Handshakes
============

A transfer takes place at a rising edge where valid and ready are both high. A
sender holds valid and data until the transfer. The lane's ready outputs are
registers, so a write port or the command queue accepts a transfer in the
cycle in which its ready is high regardless of the valid of that cycle. The
lane presents the elements of a read stream in element order on its port, and
accepts the elements of a write stream in element order on its port.

Every ready and valid output is low while its clock domain is in reset, from
the assertion of the reset input until its synchronizer releases, at the
second rising edge of the domain's clock at which the reset input is high. A
transfer is therefore never completed at or after the edge at which a reset
asserts. Every ready output of the lane is high in the first cycle after the
release, so a command, write-back, load element or ring packet presented in
that cycle is accepted.

3 Commands
==========

A command is accepted when ``seq_cmd_valid`` and ``seq_cmd_ready`` are high.
The pipe codes, the read streams and the write stream of each pipe are given
in the specification (section 2). The count must lie in 1 to 64, read enable a
must be set for the FMA, ALU, MASK and STORE pipes, and the write enable must
be set for the LOAD pipe. A command with pipe code 6 or 7 is accepted and
dropped at once, without taking a place in the command queue.

Commands are dispatched in order, and a command waits for the read ports of
its pipe. A pipe that takes its operands only together with another pipe's
stream (a masked operation, which takes its operands with the mask) must
therefore be given the command of that stream before any command whose
dispatch has to wait for the masked command, such as its own next command, or
a command of a pipe or write port whose earlier commands follow the masked
command's write.

The values that a read stream presents are those of the register's elements
after every write of an earlier command and before every write of a later one.
The element count of a write stream limits what it changes: elements at or
above its count keep their values. An FMA or ALU pipe delivers exactly one
write-back element for each element of an enabled write, and the load unit
delivers one element for each element of a load.

4 Ring packets
==============

A ring packet has the fields below on ``ring_in_*`` and ``ring_out_*``. The
other fields are not defined while valid is low.

=========  =====  ==================================================================
Field      Width  Meaning
=========  =====  ==================================================================
``valid``  1      the ring cycle holds a packet
``resp``   1      0 request, 1 response
``write``  1      request is a register write (copied into the response)
``error``  1      response only: the request was not carried out
``node``   6      request: destination node; response: responding node
``addr``   8      register address (copied into the response)
``data``   32     request: write data; response: read data, 0 for a write or an error
=========  =====  ==================================================================

Every packet that the node does not take leaves on ``ring_out_*`` one ring
cycle after it arrived, unchanged. The node takes a request whose ``node``
equals ``ring_node_id`` when it holds no earlier request, and sends its
response in the first ring cycle in which its output slot is free, which is a
cycle whose incoming slot was empty or held the request that it takes. A
request to this node that arrives while the node holds an earlier request
leaves unchanged, so it returns later. The node holds a request until its
response has left. A response carries ``node`` equal to ``ring_node_id``.

5 Registers
===========

The control registers are 32 bits wide and are reached only over the ring.
They are listed below.

=======  ===================  ======  =======  ===========================================
Address  Name                 Access  Reset    Contents
=======  ===================  ======  =======  ===========================================
0x00     ``CONTROL``          rw      0        bit 0 ``COUNT_EN``, bit 1 ``LOAD_GROUPS`` (steppings
                                                 B and C, reads 0 in the base revision), other
                                                 bits read 0
0x01     ``STATUS``           ro      0        bits 5:0 pipe busy, bit 6 ``IDLE``
0x02     ``BANK_ACCESSES``    rw      0        SRAM accesses
0x03     ``CONFLICT_STALLS``  rw      0        requesters stalled by a bank conflict
0x04     ``CHAIN_STALLS``     rw      0        requesters held by a dependency
=======  ===================  ======  =======  ===========================================

``IDLE`` is 1 when the command queue is empty and no stream or context is
valid. While ``COUNT_EN`` is 1, each counter adds its events of every cycle:
the number of SRAM accesses started, the number of read groups and write
streams that requested a bank and did not proceed, and the number of read
groups and write streams that had an element to take but were held by a
dependency. A read group that a dependency holds, with or without a credit,
or whose bypass writer does not proceed, counts as a chain stall and not as a
conflict stall. Events reach the counters within four cycles. A counter wraps
at 2^32. A write to a counter loads it, and a write in a cycle with events
wins over them. Writes to ``STATUS`` are ignored and get a normal response. A
request to any other address gets an error response and changes nothing.

6 Where requests meet
=====================

The outcome of every case in which requests meet on one element, bank, port
or register is given below.

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
Read and write of one element                  in command order: a younger read gets the new value, an
                                               older read the old one
Two writes of one element                      in command order, the younger value stays
Two streams request one bank                   the older proceeds, the other stalls and moves a slot back
Reader of an element being written             takes the bypass in the write's grant cycle, with the same
                                               value as a bank read
Follower of the load port (base)               waits for the whole group of four, then reads the bank
Follower of the load port (stepping B)         takes the bypass in the load's write slot, as base while
                                               ``LOAD_GROUPS`` is 1
Follower of the load port (stepping C)         as stepping B, by the value of ``LOAD_GROUPS`` that the
                                               load took at its dispatch
``LOAD_GROUPS`` written while a follower runs  elements released from the second core cycle after the
                                               register changes follow the new setting, and none already
                                               granted changes; which element is the first is not
                                               fixed at the pins, because the write crosses from the
                                               ring clock
``LOAD_GROUPS`` written, stepping C            every load keeps the value that it took in its dispatch
                                               cycle, for all of its elements and every follower, while
                                               it runs or waits in the pending context. A load
                                               dispatched within a core cycle of the register write
                                               takes the old or the new value (specification,
                                               section 10).
Two pipes read one register                    no order between them
Command for a busy pipe                        waits at the head of the queue, and later commands wait
                                               behind it
Write-back or load data before its stream      held in the write port's buffer, ready falls when full
Ring request while the core is in reset        error response, nothing changed
Ring request while the node holds a request    passes unchanged
Core reset during a ring request               an error response if the core half sees the request
                                               while the core is in reset, else its normal response
Ring reset during a ring request               the core completes the request it has seen, and the
                                               response is lost
Ring write to a counter with events            the written value is loaded, the events of that cycle are
                                               lost
=============================================  ==========================================================
