..
   ----------------------------------------------------------------------------
   024-stepping-c.rst
   Stepping C as a change of connections on spare cells
   ----------------------------------------------------------------------------

=====================================================
024 Stepping C as a change of connections on spares
=====================================================

1 Run
=====

Stepping C was made again and again on the final stepping-B layout of run
023 (``make eco-c``), on 8 threads in the project's build folder, and each
version was timed by a sign-off run of the timing alone and, for the last,
checked for equivalence with its RTL, for its frozen layers, and by the
scan shift and clock scripts. The edit finds the restart of the load release
unit by comparing simulation traces of the RTL and the netlist (eight nets
carry it, in both polarities), classes the 14 loads of ``LOAD_GROUPS`` in the
unit by the restart value under which they act, takes spare cells, cuts back
the nets that lose pins and keep wires on M6 and M7, routes the changed nets
on M2 to M5 in a layout of their own where every other net is a fixed
special net, and splices their wires into the edited layout.

2 Row classing
==============

A first version gave every load of ``LOAD_GROUPS`` in the unit the rule
``restart ? pending copy : active copy``. Restart comes from the tail of the
conflict loop, and the loads sit deep in the unit's logic, so the final
report of the flow read -258 ps. The edit now evaluates the 1,454 gates in
front of the unit's 20 registers on 4,000 random register states and
classes each load. Nine act only while restart is 0 and take the active copy,
three act only while it is 1 and take the pending copy, and two gates that
serve both rows, with the reset folded in, take the take pair's next value,
the one spare multiplexer behind restart.

.. code-block:: text

   [INFO FLW-0988] Rows classed on 3845 samples with restart 0 and 155 with restart 1.
   [INFO FLW-0981] u_scheduler.u_load_release._245_/C (true, with reset) acts with restart {0 1}: take_next_n
   [INFO FLW-0981] u_scheduler.u_load_release._239_/A1 (true, with reset) acts with restart {1}: pending_next

3 Timing
========

Each step below was judged by the sign-off command's timing at SS, or by
the flow's final report where the step was short-lived.

==========================================================  ==================
Version                                                     Setup at SS (ps)
==========================================================  ==================
Restart from the synthesized inverse, behind a hold buffer  -11.0
Restart from the first buffer of the loop's chain           +39.0
Same, carried by a spare buffer beside that buffer          +41.4 (flow)
Handover fix, loads of ``take[1]`` moved one by one         -240.3 (flow)
Handover fix, select at the flop's first load               -42.5 (flow)
Same, select carried by a spare buffer, NAND2 inverse       +33.7
==========================================================  ==================

The worst path of the last version runs from ``context_valid_q[7]`` through
the handover select (``spare_04_nor2_0``, ``spare_05_buf``,
``spare_06_nand2_1``, ``spare_06_oai22``) into the buffer tree of
``take[1]`` and the dependency terms of read port 11, with 33.7 ps to spare.
Stepping B has +76.5 ps on the same clock (run 023).

.. code-block:: text

   0.4907 ^ u_scheduler.context_valid_q[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   0.5689 v spare_04_nor2_0/Y (NOR2x1_ASAP7_75t_R)
   0.6534 v spare_05_buf/Y (BUFx4_ASAP7_75t_R)
   0.6933 ^ spare_06_nand2_1/Y (NAND2x1_ASAP7_75t_R)
   0.7312 v spare_06_oai22/Y (OAI22x1_ASAP7_75t_R)
   0.7844 ^ u_scheduler.u_load_release._117_/Y (INVx5_ASAP7_75t_R)
   1.4153 ^ u_scheduler.u_depend.op_bypass_port[11]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
                                           0.0337   slack (MET)

4 Layers and routing
====================

Three nets that lose pins keep wires on the held layers, and they were cut
back on M1 to M5 from each lost pin to the rest of the net. The other 31
changed nets had no wire above M5 and were routed anew.

.. code-block:: text

   info  eco_net9034: 2 pins cut free, 14 wires and 0 patches removed, held wires kept
   info  eco_net9041: 2 pins cut free, 19 wires and 1 patches removed, held wires kept
   info  net9048: 9 pins cut free, 41 wires and 3 patches removed, held wires kept
   info  31 nets left to route, 49861 held as special wiring
   (router: no violation left)
   PASS  frozen       9 of 9 items passed

The first cut-back left two M5 stubs under V5 cuts without the patches that
give them their minimum area, because the via shapes were taken as squares
of the wire width. The technology's via shapes are now read, and the
changed nets routed with no violation.

5 Checks of the last version
============================

The routed netlist is proved equivalent to the stepping C RTL, the 21
chains shift, the SRAM clock leads its bank registers by at least 71.0 ps at
FF and the port registers lie within 19.8 ps (SS) and 12.5 ps (FF) of the
mean clock arrival. The whole sign-off runs, with DRC, LVS and the bench,
are in run 025.
