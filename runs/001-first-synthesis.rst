..
   ----------------------------------------------------------------------------
   001-first-synthesis.rst
   First synthesis and the skew buffer depth
   ----------------------------------------------------------------------------

=========================================
001 First synthesis and skew buffer depth
=========================================

1 Purpose
=========

The first synthesis of the RTL sets SKEW_DEPTH, the one sizing parameter,
to the value from 3 to 6 whose placed cell count comes nearest 50,000, and
it checks that the first floorplan of 212.976 by 137.970 um meets the 45%
utilization target at that size.

2 Cell counts
=============

The RTL of commit ca3abb3 was synthesized at the RTL default depth of 4 and
at 6, and both netlists were placed. The counts are listed below. Placed
cells exclude the 5,053 tap and end cap cells and the 16 SRAMs.

=====  ===========  ==========  ============  ===========  ==========
Depth  Synthesized  Registers   Placed cells  Utilization  Check
=====  ===========  ==========  ============  ===========  ==========
4      34,744       7,200       39,150        41.9%        fails
6      37,315       8,540       42,022        44.5%        passes
=====  ===========  ==========  ============  ===========  ==========

The synthesis log of the depth 6 run reads as follows.

.. code-block:: text

   Note: [FLOW-040] 37315 cells, 8540 of them registers, area 11233.6; the
   clock of 1176 ps is met with 0 ps to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_scheduler/u_queue/entry_q[26]
   to u_scheduler/u_depend/group_bypass_port[0]

An earlier sweep on the RTL as it stood in the working tree, before the
scheduler was committed, gave 31,190, 33,815, 37,175 and 38,160 synthesized
cells at depths 3, 4, 5 and 6. Each step of depth adds about 670 registers
and 1,400 placed cells, so no accepted depth reaches 50,000 placed cells.

3 Decision
==========

Depth 6 comes nearest 50,000 placed cells, and at that depth the first
floorplan is at 44.5% utilization, within the band of 43% to 47% that
``scripts/check_floorplan.tcl`` allows, so the core keeps its first size.
Depth 4 leaves the core at 41.9%, which that check fails. The RTL default is
still 4, so the layout runs take ``RTL_PARAMETERS=SKEW_DEPTH=6`` until the
default is changed. The testbench must run at the same depth before the
layout can pass the RTL and gate-level checks.

4 Not checked
=============

The counts rest on placement, before the clock tree, hold repair and scan
stitching, which will add cells. SLVT share is 1.9% of placed cells at
depth 6, measured by the floorplan check.
