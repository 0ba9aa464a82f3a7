..
   ----------------------------------------------------------------------------
   022-release.rst
   Release run of 1.1, signed off
   ----------------------------------------------------------------------------

==============================
022 Release run of 1.1
==============================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 68928d7 beside the project's checkout, with build/ linked to an empty
folder, on a machine of 15 cores and 47 GB with no other job. It
synthesized and laid out the base to GDS, built ECO A on the routed base and
ECO B on the ECO A database, counted the cells of each ECO, proved both ECO
databases equivalent to their RTL, ran the four-state reset check, the scan
shift and the clock check of each database, wrote and checked the hand-off
views of the base and stepping B, and started the sign-off command on the
three databases 15 minutes apart, on three tools each, with the proofs
beside them. The commit differs from that of run 021 only in the open item
that it removes, and the layout, the ECOs and the own scripts gave the same
figures as in run 021.

2 Results
=========

``make signoff`` ended with exit status 0 after 2 hours 10 minutes
(7,811 s). The sign-off command passed the three databases.

.. code-block:: text

   SIGNOFF PASS vrf_lane-base: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record
   SIGNOFF PASS vrf_lane-a: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record
   SIGNOFF PASS vrf_lane-b: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

The project's own scripts ended as below.

.. code-block:: text

   pass  29 cells added and 3 moved, at most 250 together (18 removed,
         48036 kept; fillers and taps left out)                 (ECO A)
   pass  47 cells added and 10 moved, at most 250 together (11 removed,
         48047 kept; fillers and taps left out)                 (ECO B)
   Verdict: EQUIVALENT (exit 0)            (ECO A database against its RTL)
   Verdict: EQUIVALENT (exit 0)            (stepping B against its RTL)
   21 passed, 0 failed                     (scan shift of each database)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at SS
         (farthest 20.7 ps)
   pass  SRAM clock at least 50 ps ahead of its bank registers at FF
         (least 57.0 ps, bank 4)
   pass  1449 port registers within 30 ps of the mean core_clk arrival at FF
         (farthest 14.1 ps)
   pass  VDD: 20 shapes, 20 on M7, none under an obstruction up to M7
   pass  VSS: 20 shapes, 20 on M7, none under an obstruction up to M7
   pass  vrf_lane.func.sdc writes out as the project's constraints
         (3388 lines, 0 differ)
   pass  vrf_lane.shift.sdc writes out as the project's constraints
         (3387 lines, 0 differ)
   PROOFS PASS (17 runs)

The clock check lines are those of the base. ECO A gave 20.7 and 14.0 ps,
and stepping B 20.8 and 13.5 ps, each with a lead of 57.0 ps. The abstract
check failed on the abstract of release 1.0 in the same run, as it must.

The skew of the registers at the ports, which failed in run 020, passed on
each database.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   port_skew_ns 0.0518 (base), 0.0518 (ECO A), 0.0530 (stepping B); bar 0.0588

3 Against run 018
=================

The figures of the base are listed below against release 1.0 and the
first candidate of release 1.1. Slack, skew, drop and power are the sign-off
command's, and the rest the flow's and the own scripts'.

==========================================  ==============  ==============  ==============
Figure                                      Run 018         Run 020         Run 022
==========================================  ==============  ==============  ==============
Sign-off verdict, three databases           PASS            FAIL (clocks)   PASS
Supply pins                                 M6, under M7    M7, open above  M7, open above
Setup at SS (ps)                            +87.2           +86.4           +89.0
Hold at FF (ps)                             +13.7           +14.6           +14.3
Slew margin of repair                       20%             20%             20%
Port register skew, sign-off (ps)           44.3            79.2            51.8
Static drop, worst rail (mV)                5.98            4.78            4.77
Same, share of 0.63 V                       0.95%           0.76%           0.76%
Power, of which SRAMs (mW)                  94.8, 86.9      94.9, 86.9      94.8, 86.9
Placed cells                                47,866          48,110          48,041
Cell area after routing with SRAMs (um2)    13,393          13,401          13,411
M7 usage at global route                    16.0%           16.9%           17.0%
Overflow at global route                    0               0               0
Port registers from the mean, SS/FF (ps)    25.3 / 15.0     21.4 / 13.1     20.7 / 14.1
SRAM lead over bank registers, FF (ps)      59.4            64.3            57.0
ECO A, cells added and moved                36 and 11       43 and 6        29 and 3
ECO B, cells added and moved                65 and 15       56 and 10       47 and 10
Own scripts and proofs                      all passed      all passed      all passed
==========================================  ==============  ==============  ==============

The setup margin at SS is 1.8 ps wider than in run 018 and the hold margin
at FF 0.6 ps wider, and the slew margin is unchanged. Stepping B keeps
+85.4 ps of setup against +76.0 ps in run 020 and +82.3 ps in run 018.
The port register skew is 7 ps under its bar, because only bank 15
carries the extra clock buffer. The SRAM lead fell from 64.3 ps to 57.0 ps
for the same reason, and stays 7 ps over the plan's 50 ps.

The router's M7 guides of the base, counted by ``scripts/guide_usage.py``
against the tracks that the straps leave free, are listed below by band.
The fullest column is the fullest 10.8 um wide window of the band.

==================  ============  ===========  ===============
Band                y (um)        Mean usage   Fullest column
==================  ============  ===========  ===============
North pin wall      135 to 142.6  6.7%         12.3%
Datapath, crossbar  81.2 to 135   19.8%        51.9%
Banks               33.2 to 81.2  19.9%        62.1%
Control             2.2 to 33.2   11.2%        34.4%
==================  ============  ===========  ===============

4 Memory and time
=================

``scripts/memory_watch.py`` sampled the resident memory of each sign-off
run's process tree, and the machine's used memory, every 10 s. Shared pages
count once in each process, so a run's figure is an upper bound.

=====================  ============  ================  ==============
Sign-off run           Peak (GB)     At (min after     Wall time
                                     the first start)
=====================  ============  ================  ==============
Base                   13.0          22                81 min
ECO A                  15.2          38                80 min
Stepping B             13.7          53                80 min
Machine, all jobs      30.3          38                --
=====================  ============  ================  ==============

The layout and the own scripts took 20 minutes, and the sign-off runs
started 20, 35 and 50 minutes after the start of ``make signoff``. Each ran
in 80 to 81 minutes on three tools, against 124 to 140 minutes in run 020,
whose runs shared the machine with CI and other jobs. The machine's peak of
30.3 GB left 17 GB of its 47 GB free. Three runs of five tools each, 10
minutes apart, had reached 39.8 GB before the runs were given three tools
each.

5 Mutants
=========

The base caught all of its mutants, and ECO A 96.7% of all and 100% of its
control mutants. Its survivor is the followed-load term of runs 018 and
020, which ``make proofs`` proves equivalent to the ECO A RTL on each
reader that the mutated netlist feeds. Stepping B caught 100% of all and 95% of its control
mutants, with survivor 90, the reset value of one bit of a read operand's
element counter, which ``make proofs`` proves equivalent to the stepping-B
RTL. These are the survivors of run 020.

6 Not checked
=============

The sign-off runs of ``make signoff`` were made without ``--release``.
After it, a run with ``--release`` on six tools was made of the base alone,
in the same clone and build. It gave SIGNOFF PASS with 29 checks passed in
57 minutes, its ``record`` check comparing 23 figures with those that run
022 had written to ``runs/signoff.csv``. ECO A and stepping B had no such
run.

The DRC deck ran on 69 of the die's 345 windows and judged no marker
outside the 15 rules that stock blocks also break (49,396 markers on the
base), as in runs 018 and 020. LVS traced metal to the cells' pins without device extraction, with the
SRAMs as black boxes.
