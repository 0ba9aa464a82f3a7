..
   ----------------------------------------------------------------------------
   023-spares.rst
   Spare cell clusters in the base and their hand-on
   ----------------------------------------------------------------------------

=====================================================
023 Spare cell clusters in the base and their hand-on
=====================================================

1 Run
=====

The base was built again from its floorplan with the spare clusters of the
floorplan notes, section 9 (``flow/spare_cells.tcl`` after global
placement), on 8 threads in the project's build folder, and ECO A and
stepping B were made again on it. The spare check of the floorplan script,
the ECO check and a sign-off run of the timing alone (``--only slack``) were
run on each database. The layout picture with the clusters marked is
``runs/023-spares.png``.

2 Spare placement
=================

The first placement put three clusters of the control band 20 um north of
their grid points, because the legalizer keeps cells out of the scheduler's
region unless they belong to its group, and the reach reached 44.2 um. A
cluster that falls in the region now joins the region's group. The second
placement gave the figures below.

.. code-block:: text

   [INFO FLW-0955] Spare grid of 9 by 6 tiles, 24.10 by 23.04 um.
   [INFO FLW-0956] 56 spare clusters, 2 of them added to cover the rows.
   pass  56 spare clusters, at least 40 (784 spare cells)
   pass  every cluster holds its 14 cells of the set mix (0 faults: )
   pass  46934 placed cells within 25 um of a cluster center (worst 23.71 um,
         u_scheduler.group_final_q\[21\]$_SDFFE_PP0P_ to cluster 03)
   pass  chain list of 8799 flops in 21 chains, longest 436 of 450

3 Hand-on through the ECOs
==========================

The ECO netlists take the 784 spares of the layout they start from, with
their ties and chain places, and the start cells are locked through the
layout update. The ECO check kept every spare in both steps. Locking stops
the update's repair from moving or resizing start cells on the restart path
of the conflict loop, so it buffers instead, and the ECOs added more cells
and kept less setup margin than in run 022.

===========================================  ==============  ==============
Figure                                       Run 022         Run 023
===========================================  ==============  ==============
Spare clusters, cells                        none            56, 784
Utilization after the tree                   45.8%           46.3%
Setup at SS, base, sign-off (ps)             +89.0           +96.9
Setup at SS, ECO A, sign-off (ps)            +88.8           +59.8
Setup at SS, stepping B, sign-off (ps)       +85.4           +76.5
Hold at FF, each database, sign-off (ps)     +14.1 to +14.3  +14.5
ECO A, cells added and moved                 29 and 3        198 and 0
ECO B, cells added and moved                 47 and 10       105 and 0
Spares kept by ECO A and stepping B          --              784 of 784
===========================================  ==============  ==============

The worst setup path of the ECO A database runs from the command queue
through the restart term into ``release_bound[8]`` of the load release
unit, through two buffers that the update's repair added behind the loop's
own restart buffer. ECO A keeps 29 ps less setup margin than in run 022, and
stepping B 9 ps less, both still met.

4 Not checked
=============

Only the timing of the sign-off command was run on the three databases in
this run. The whole sign-off runs of release 1.2 are in run 025.
