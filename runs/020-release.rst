..
   ----------------------------------------------------------------------------
   020-release.rst
   Release run of 1.1 from a clean checkout
   ----------------------------------------------------------------------------

============================================
020 Release run of 1.1 from a clean checkout
============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit a1720f0 beside the project's checkout, with build/ linked to an empty
folder. It synthesized and laid out the base to GDS, built ECO A on the
routed base and ECO B on the ECO A database, counted the cells of each ECO,
proved both ECO databases equivalent to their RTL, ran the four-state reset
check, the scan shift and the clock check of each database, wrote and
checked the hand-off views of the base and stepping B, and started the
sign-off command on the three databases 15 minutes apart, on three tools
each, with the proofs beside them. CI of the same commit shared the
machine in the first 16 minutes, and in the last hour of the sign-off runs
a proof of section 6, a rebuild of the base and a clock check of section 3
ran beside them. The build and the own scripts took 35 minutes, and the
whole ``make signoff`` 3 hours 9 minutes.

2 Results
=========

``make signoff`` ended with exit status 2. The sign-off command failed all
three databases on one item of its clock check, and passed every other
check. The verdicts are below.

.. code-block:: text

   SIGNOFF FAIL vrf_lane-base (not signed off): 27 passed; failed: clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vrf_lane-a (not signed off): 28 passed; failed: clocks;
         not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vrf_lane-b (not signed off): 28 passed; failed: clocks;
         not applicable: antenna, rebuilt, levels, faults, record

The project's own scripts ended as below.

.. code-block:: text

   pass  43 cells added and 6 moved, at most 250 together (32 removed,
         48088 kept; fillers and taps left out)                 (ECO A)
   pass  56 cells added and 10 moved, at most 250 together (20 removed,
         48107 kept; fillers and taps left out)                 (ECO B)
   Verdict: EQUIVALENT (exit 0)            (ECO A database against its RTL)
   Verdict: EQUIVALENT (exit 0)            (stepping B against its RTL)
   21 passed, 0 failed                     (scan shift of each database)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at SS
         (farthest 21.4 ps)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 64.3 ps, bank 14)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at FF
         (farthest 13.1 ps)
   pass  VDD: 20 shapes, 20 on M7, none under an obstruction up to M7
   pass  VSS: 20 shapes, 20 on M7, none under an obstruction up to M7
   pass  vrf_lane.func.sdc writes out as the project's constraints
         (3388 lines, 0 differ)
   pass  vrf_lane.shift.sdc writes out as the project's constraints
         (3387 lines, 0 differ)
   PROOFS PASS (16 runs)

The abstract check was also run on the abstract of release 1.0 (run 018),
and failed on it as it must.

.. code-block:: text

   FAIL  VDD has no shape on M7 (its shapes are on M6)
   FAIL  VDD: 27 of 27 shapes lie under an obstruction, for example M6
         (191.400 32.512 213.312 32.800) under M6 (0.000 0.000 221.238 142.560)

3 Port register skew
====================

The failing item is the skew of the registers at the ports, which the
sign-off command also counts at the SRAM pins.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 8391 s
         fail port_skew/func/SS/core_clk: 0.079173 ns (at most 0.0588),
         gen_bank[5].u_bank.enable_q$_SDFF_PP0_/CLK at 0.4069, mean 0.3277;
         1 of 1489 port registers over

The register is a bank register of bank 5 in all three databases, which the clock lead fix of
commit a1720f0 (run 019, section 6) had given a third buffer in front of
its clock. That fix gives a bank one more buffer while its SRAM clock leads
its earliest register by less than 60 ps at FF after the tree, and in this
build nine banks took one, although only bank 15 (48.3 ps) was below the
50 ps that the plan asks for. The extra buffer moved the latest registers
of those banks later, and the one of bank 5 past the bar. The project's own
port register check counts only the 1,449 data port registers and passed
at 21.4 ps, so it did not see this. Run 018 had given 44.3 ps on the same
item.

Commit 309ab83 lowers the bar of the fix to 55 ps, so that a bank
gets a buffer only where the estimate at the tree leaves less than 5 ps
over the plan's 50 ps. The base rebuilt with it (``build/flow_m5``) gave
bank 15 alone one more buffer, and passed the own clock check with a lead
of at least 57.0 ps (bank 4), with +90.6 ps of setup at SS and +15.1 ps of
hold at FF in the flow's reports. The sign-off command's clock check alone
then passed on it.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 7457 s
   port_skew_ns 0.0518

4 Against run 018
=================

The figures of the base are listed below against release 1.0. Slack, skew,
drop and power are the sign-off command's, and the rest the flow's and the
own scripts'.

==========================================  ===============  ===============
Figure                                      Run 018          Run 020
==========================================  ===============  ===============
Supply pins                                 M6, under M7     M7, open above
Setup at SS (ps)                            +87.2            +86.4
Hold at FF (ps)                             +13.7            +14.6
Slew margin of repair                       20%              20%
Port register skew, sign-off (ps)           44.3             79.2 (fails)
Static drop, worst rail (mV)                5.98             4.78
Same, share of 0.63 V                       0.95%            0.76%
Power, of which SRAMs (mW)                  94.8, 86.9       94.9, 86.9
Placed cells                                47,866           48,110
Cell area after routing with SRAMs (um2)    13,393           13,401
M7 usage at global route                    16.0%            16.9%
Overflow at global route                    0                0
Port registers from the mean, SS/FF (ps)    25.3 / 15.0      21.4 / 13.1
SRAM lead over bank registers, FF (ps)      59.4             64.3
ECO A, cells added and moved                36 and 11        43 and 6
ECO B, cells added and moved                65 and 15        56 and 10
Own scripts and proofs                      all passed       all passed
==========================================  ===============  ===============

The setup margin at SS is 0.8 ps thinner than in run 018, within the
run-to-run spread of the routed repair, which aims at 90 ps. The hold
margin at FF is 0.9 ps wider, and the slew margin is unchanged. The drop
fell by 1.2 mV, because the M5 straps of the core now stand 2.7 um apart,
and its worst point moved from the channel rails to the SRAM pins.

The router's M7 guides of this build, counted by ``scripts/guide_usage.py``
against the tracks that the straps leave free, are listed below by band.

==================  ============  ===========  ===============
Band                y (um)        Mean usage   Fullest column
==================  ============  ===========  ===============
North pin wall      135 to 142.6  7.0%         12.5%
Datapath, crossbar  81.2 to 135   19.9%        51.3%
Banks               33.2 to 81.2  19.6%        60.8%
Control             2.2 to 33.2   10.7%        33.7%
==================  ============  ===========  ===============

5 Memory and time
=================

``scripts/memory_watch.py`` sampled the resident memory of each sign-off
run's process tree, and the machine's used memory, every 10 s. Shared pages
count once in each process, so a run's figure is an upper bound.

=====================  ============  ================  ==============
Sign-off run           Peak (GB)     At (min after     Wall time
                                     the first start)
=====================  ============  ================  ==============
Base                   11.4          35                140 min
ECO A                  13.6          51                125 min
Stepping B             14.0          36                124 min
Machine, all jobs      29.8          51                --
=====================  ============  ================  ==============

A run holds about 5 GB in the sign-off command itself, up to 6.5 GB in
each tile of its routing check and about 2 GB in each timing or audit
session. With three tools, each run's two constraint audits (modes
``func`` and ``shift`` at SS) ran one after the other, where five tools
had run them side by side, so a run took 124 to 140 minutes against
about 90 minutes in run 018. The machine's peak of 29.8 GB left 17 GB of its 47 GB free, and the
whole ``make signoff`` took an hour longer than in run 018. Four tools
each would keep the audits side by side, and have not been measured.

6 Mutants
=========

The base caught all of its mutants, and stepping B 100% of all and 95% of
its control mutants, with survivor 90, the reset bit of an element counter, which ``make proofs`` proves
equivalent to stepping B's RTL. ECO A caught 96.7% of all and 100% of its
control mutants. Its survivor is the followed-load term of run 018 again.

.. code-block:: text

   survivor 0 (all): vrf_sched_depend.sv:431: 'row_moves ? pending_now :
     active_now & ~row_end' stuck at 1 in '(row_moves ? pending_now :
     active_now & ~row_end) & row[0]', in the logic of
     u_scheduler.u_depend.load_recorded_by_write

Its mutated netlist shows that the stuck term feeds the copy for the FMA1
operand a reader (R3), not one of the operand c readers on which the proofs
of the release commit had been made. A proof on R3 was added after the
release (commit d5b1017): equal to ECO A's RTL at every scheduler output
with the load order invariants assumed, in 97 s, and ``make proofs`` then
passed with 17 runs.

7 Not checked
=============

No database of this run is signed off. The fix of commit 309ab83 was
checked on a rebuilt base (``build/flow_m5``) with the flow's reports, the
own clock check, and the sign-off command's clock check alone (``--only
clocks``), which passed all 16 items with a port register skew of 51.8 ps
against the bar of 58.8 ps. Neither ECO was built on that base, and no
whole sign-off run has been made of it. The DRC deck judged no marker
outside the rules that stock blocks also break (49,837 markers in 15 such
rules on the base), as in run 018.
