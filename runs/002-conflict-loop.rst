..
   ----------------------------------------------------------------------------
   002-conflict-loop.rst
   Conflict loop stretched into the bank band
   ----------------------------------------------------------------------------

==============================================
002 Conflict loop stretched into the bank band
==============================================

1 Failure
=========

With synthesis optimising across module borders, placement at depth 6
missed the clock by 91.6 ps, with 2,202 ps of total negative slack. The
worst path ran from a scheduler register through the grant logic and back
into the dependency terms, as the excerpt below shows.

.. code-block:: text

   u_scheduler.op_bank_q[158]/QN      (82.6, 8.6)   scheduler region
   _17744_/Y  AND2x2                  (81.8, 33.2)  bank band
   _18230_/Y  AO32x1                  (103.4, 53.7) between pair columns 1 and 2
   rebuffer5251/Y BUFx3               (108.3, 33.5)
   u_scheduler.u_depend._6476_/Y      (132.1, 10.0) scheduler region
   u_scheduler.u_depend.op_bypass_port[34]/D        slack -91.6

2 Cause
=======

Optimising across borders left 8,207 cells of the flat netlist with no
module path, among them part of the grant logic. Those cells fell outside
the scheduler region, and the bank registers that the grant drives pulled
them 25 to 45 um north into the bank band, so the loop crossed that distance
twice. The result moved by up to 100 ps with any small change of the
placement, which is the mark of a loop that is spread out.

3 Fix
=====

Synthesis now builds every module within its own borders, so each cell
carries its module's path and the scheduler region takes all of the grant
logic. The results before and after are listed below, with the same RTL and
flow settings otherwise.

======================  ==============  ==============
Figure                  Across borders  Within borders
======================  ==============  ==============
Synthesized cells       36,407          37,009
Cells with no module    8,207           22
Scheduler region cells  7,959           10,759
Setup WNS (ps)          -91.6           +37.6
Setup TNS (ps)          -2,202.2        0
Hold WNS (ps)           +21.7           +21.7
======================  ==============  ==============

4 Not checked
=============

Both runs used the RTL of the working tree while the scheduler was still
being written, so they cannot be rebuilt from a commit. Run 001 repeats the
second at commit ca3abb3. Timing is with ideal clocks, so the grant to bank
register paths of about 130 um have no clock skew in them yet.
