..
   ----------------------------------------------------------------------------
   004-die-size.rst
   Core sized from the synthesized area
   ----------------------------------------------------------------------------

========================================
004 Core sized from the synthesized area
========================================

1 Change
========

The first floorplan placed the design at 44.5% utilization. The core was
sized again from the synthesized area of the RTL of commit 7dfac54 at depth 6,
with allowances for scan flops, port buffers, repair and taps, to 45%. The
derivation is given in the floorplan description. The flow of commit 46dac54
was run with ``make place check RTL_PARAMETERS=SKEW_DEPTH=6``, with the RTL
files taken from that commit.

2 Result
========

The floorplan check reads as follows.

.. code-block:: text

   pass  aspect ratio 1.546 (core 212.06 x 137.16 um)
   pass  utilization 45.0% (cells with taps 6902 um2, macros 5778 um2, core less keep-out 28186 um2)
   pass  control band 68.7% free for ECO cells
   check_floorplan: all targets met

The figures before and after are listed below.

=====================  ==================  ==================
Figure                 Run 003             Run 004
=====================  ==================  ==================
RTL                    ca3abb3             7dfac54
Core (um)              212.976 x 137.970   212.058 x 137.160
Aspect ratio           1.544               1.546
Placed cells           42,022              42,012
Utilization            44.5%               45.0%
Setup WNS (ps)         +63.9               +36.3
Hold WNS (ps)          +22.0               +21.7
=====================  ==================  ==================

3 Not checked
=============

The RTL changed between the two runs, so the lower setup slack is not due to
the size alone. The RTL of commit 7dfac54 on the first floorplan was not
recorded as a run. Timing is at the slow corner with ideal clocks.
