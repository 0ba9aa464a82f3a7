# vrf_lane: vector register file lane slice

`vrf_lane` is one lane slice of the vector register file of a long-vector
RISC-V processor. It holds 64 elements of each of the 32 vector registers in
16 element-interleaved SRAM banks (`fakeram7_128x64`), and serves ten read
streams (six FMA operands, two ALU operands, a mask read and a store read)
and four write streams (two FMA pipes, the ALU and the load unit) through a
16-to-10 read crossbar, a 4-to-16 write crossbar, per-port skew buffers, a
chaining bypass and a slot scheduler. With 14 streams in distinct slots it
moves 14 elements per cycle. It is built in ASAP7 at 850 MHz at the slow
corner, as one flat level with about 49,000 cells and 16 macros as placed,
56 clusters of spare cells among them. The base is the frozen layout with
one ECO, the mend of the grant. Stepping B adds two functional ECOs on the
routed base, load chaining by element (ECO A) and a control bit that turns
it off (ECO B). Stepping C changes only connections on M1 to M5 of stepping
B, with spare cells, so that each load keeps the value of that bit that it
took at dispatch.

![Routed layout](runs/025-routed.png)

The picture shows the routed base layout of run 025, whose routed DEF run
026 rebuilt byte for byte: the control band with
the scheduler at the south, two rows of eight SRAMs in four pair columns, the
datapath band under the north pin wall, the keep-out at the south-east
corner, and the vertical M7 straps that are the block's supply pins. The
spare clusters are marked in `runs/023-spares.png`.

## Mend of the grant

Main carries the mend of the grant (commits 07fdf18 to 5754ea3). A read
group whose operand waited on the bypass of an active writer counted as
ready whether or not that writer requested, so it requested its other banks
and held younger streams off them. A masked FMA0 command, a command that
reads its result with another operand in the bank of the MASK stream's
first element, and the MASK command after it deadlocked the lane in every
revision (review M1). A read group is now ready only while every writer
whose bypass it takes is ready (specification, section 3.5). The testbench
case `mask_behind_reader` hangs on the RTL before the change and ends in 24
and 42 cycles after it, in all four revisions.

The layout of the RTL before the change stays frozen (flow variant
`frozen`), and the mend is an ECO on it (`eco/eco_grant.patch`), which
gives the base. A new layout of the changed RTL was tried first and changed
the synthesized netlist throughout, so that stepping C's edit could not be
made on it within timing. ECO A, ECO B and stepping C are made again on the
mended base by the scripts of release 1.2, with two changes: the ECO layout
step extracts the start's wires before the update, and stepping C's
edit also handles a load of `LOAD_GROUPS` that acts in both rows and
restart or `LOAD_GROUPS` without a net free of M6 and M7 wires (run 028).
The mend of ECO A's follower term is no longer applied, because the new
ready term holds the same group. Its patch stays in `eco/` and ran up to
commit 0b12324 (run 027).

Run 029 rebuilt the four databases in a clean clone and ran the own
scripts of `make signoff` at commit 23a094c, and then the same four
sign-off runs with `--record` at commit fdd899f, which changes only a
testbench case and the verification notes. Each run gave SIGNOFF PASS.
Setup at SS in the sign-off command's slack check is +81.1 ps for the base,
+79.6 ps for ECO A, +78.7 ps for stepping B and +17.4 ps for stepping C.
ECO A adds 191 cells and ECO B 64, and stepping C uses 17 spare cells.
Every own script passed but one: the mend of the grant adds 260 cells
against the limit of 250, which stands in `signoff/pending`, so main is not
signed off in full. The proofs passed. The targets table below holds the
figures of run 029.

## Release 1.2

Release 1.2 is commit d427ead, and it is signed off (run 026). One
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean clone of that
commit beside the project's checkout, with an empty build folder, built the
base, the ECO A database, stepping B and stepping C to GDS, ran every own
script of each, the proofs and the hand-off views of the base, stepping B
and stepping C, and a whole run of the sign-off command on each database,
every one with `--release`. It ended with exit status 0 and SIGNOFF PASS for
all four (29, 30, 30 and 30 checks), with every own script and proof
passing, in 2 hours 16 minutes on a machine of 15 cores and 47 GB with no
other job.

Its first candidate, commit 96a25ed (run 025), passed the base, ECO A and
stepping B, and failed stepping C on one gate-level run of the testbench,
whose traffic changed with the simulator's start state. Its own equivalence
jobs of the ECO A database and stepping B ended with no answer. Commit
d427ead starts the testbench from defined values and makes its stepping C
rule check independent of chance, and proves the two ECO databases in mode
`reset` (run 026).

Release 1.2 changes the block as follows:

- the base carries 56 clusters of 14 spare cells each, on a 9 by 6 grid of
  25 um reach with two clusters added where the SRAMs and the keep-out left
  rows uncovered (floorplan notes, section 9), gate inputs tied through
  each cluster's own tie cells and spare flops on the ungated core clock
  and in the scan chains (436 flops a chain at most);
- ECO A and ECO B hand every spare on: their netlists take the spares of
  the layout they start from, the start cells are locked through the
  update, and the ECO check fails on a spare that is missing, moved or
  rewired;
- stepping C gives each load context its own copy of `LOAD_GROUPS`, taken
  at dispatch, so that every element of one load follows one rule
  (specification, section 10), and it is made on stepping B's final layout
  by changing connections on M1 to M5 alone, with 17 spare cells; M6, M7,
  V5, V6, every cell and the fill stay as in stepping B, which the
  sign-off command's frozen check of variant `c` holds;
- stepping C's abstract is checked to equal stepping B's, and its timing
  views are written like the others;
- `make signoff` runs four sign-off runs 15 minutes apart;
- the testbench drives the design from defined start values, so that its
  traffic is the same from every start state of the simulator, and the
  stepping C case that changes `LOAD_GROUPS` during a load pauses the load
  so that its follower must show the load's rule in every group.

## Release 1.1

Release 1.1 is commit 68928d7, and it is signed off (run 022), and it still
builds from that commit. One
`make signoff` from a clean clone of that commit beside the project's
checkout, with an empty build folder, built the base, the ECO A database and
stepping B to GDS, ran every own script of each, the proofs and the hand-off
views of the base and stepping B, and a whole run of the sign-off command
on each database. It ended with exit status 0 and SIGNOFF PASS for all three,
with every own script and proof passing, in 2 hours 10 minutes on a machine
of 15 cores and 47 GB with no other job.

Its first candidate (run 020) failed the skew of the registers at the
ports, which the sign-off command also counts at the SRAM pins, after a
clock lead fix had given nine banks an extra clock buffer. Commit 309ab83
gives that buffer to bank 15 alone, and the skew fell from 79.2 ps to
51.8 ps against the bar of 58.8 ps. Run 021 of that commit failed only on
the open item that still stood for it, and commit 68928d7 removes the item.

Release 1.1 changes the block for integration:

- the supply pins are M7 straps that the chip's grid reaches from M8, and
  the abstract is cut open around every pin (floorplan notes, section 8;
  integration notes, section 4);
- the core's M5 straps stand 2.7 um apart, which keeps the static drop
  within the block's share with the new pins, and a bank gets one more
  clock buffer where the SRAM clock would lead its registers by less than
  55 ps at FF after the tree;
- the routed repair aims at 90 ps of setup as well as 15 ps of hold;
- the hand-off views hold stand-alone constraints of both modes, Liberty of
  mode `shift` beside mode `func`, and tables of the clock insertion delays
  and the `scan_en` tree from the routed and extracted layouts;
- the new base RTL is proved equal to the frozen RTL, and the surviving
  mutants of ECO A and stepping B are proved equivalent to their RTL
  (`make proofs`);
- `make signoff` runs the three sign-off runs 15 minutes apart on three
  tools each, and keeps within about 31 GB.

## Release 1.0

Release 1.0 is commit 4ce1727 (run 018), and it still builds from that
commit. Its base, ECO A database and stepping B each gave SIGNOFF PASS. It
had its supply pins on M6 under the abstract's M7 obstruction, and the
kernel stopped stepping B's first sign-off run in its `make signoff` for
lack of memory, so that run passed only when started again alone.

## Targets and results

The figures below come from run 029 at commit fdd899f, from the sign-off
command unless the row names an own script, and the bench figures from the
sign-off runs of the testbench in that run. The last column gives the base
of release 1.1 (run 022, commit 68928d7).

| Target | Specification | Base | ECO A | Stepping B | Stepping C | Base, run 022 |
|---|---|---|---|---|---|---|
| Sign-off verdict (without `--release`) | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 28 checks |
| Setup at SS, TT and FF, routed and extracted, 35 ps uncertainty | >= 0 | +81.1 ps at SS | +79.6 ps | +78.7 ps | +17.4 ps | +89.0 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +14.5 ps at FF | +14.5 ps | +14.5 ps | +14.5 ps | +14.3 ps |
| Port budgets (north 470 ps, east 590 ps, west 640 ps, ring 40%) | input and output delays of the constraints | met | met | met | met | met |
| Registers at ports from their mean, sign-off | <= 58.8 ps | 50.3 ps | 50.3 ps | 50.3 ps | 50.3 ps | 51.8 ps |
| Data port registers from the mean clock arrival, own check | <= 30 ps | 20.7 ps at SS, 12.5 ps at FF | 20.7 ps, 12.5 ps | 20.6 ps, 12.5 ps | 20.6 ps, 12.5 ps | 20.7 ps, 14.1 ps |
| SRAM clock ahead of bank registers at FF, own check | >= 50 ps | 71.0 ps | 71.0 ps | 70.8 ps | 70.8 ps | 57.0 ps |
| Utilization (cells with taps and SRAMs, core less keep-out), own check | 45% | 46.3% after the tree (45.9% without the spares) | -- | -- | -- | 45.8% |
| Outline | at most 31,540 um2, aspect 1.3 to 1.6 | 31,540 um2, 1.569 | same | same | same | same |
| SLVT share of cells, own check | <= 32% | 0.4% after the tree | -- | -- | -- | 0.6% |
| Cells as placed | about 50,000 | 48,919 (SKEW_DEPTH 6, 784 spares) | 49,095 | 49,137 | 49,137 | 48,041 |
| Spare clusters, own check | every placed cell within 25 um of a cluster | 56 clusters of 14 cells, worst 23.71 um | 784 of 784 kept | 784 of 784 kept | 17 used, 767 free | none |
| Static IR drop per rail, 3 mW per SRAM (estimate), fed at the M7 pins | <= 3% | 0.68% (4.78 mV, 0.76% of 0.63 V) | 0.68% | 0.68% | 0.68% | 0.68% (4.77 mV) |
| DRC, LVS, router checks | clean | clean | clean | clean | clean | clean |
| Frozen layout against the database before | as configured | -- | ports and clock tree kept | ports and clock tree kept | ports, pins, outline, clock tree, base layers, M6, M7, V5, V6 kept | -- |
| Supply pins reachable from M8, own check of the abstract | every pin | 40 of 40 on M7, none obstructed | -- | 40 of 40 | equal to stepping B's | 40 of 40 |
| Scan chains, own check | <= 500 flops | 21 chains of at most 436, all shifted | same | at most 436, all shifted | same | at most 430 |
| Sustained workload | 14 accesses per cycle | 14.000 (13.645 over the whole run) | 14.000 | 14.000 | 14.000 | 14.000 |
| Request to operand | <= 6 cycles | 5 | 5 | 5 | 5 | 5 |
| Write to chained reader | <= 3 cycles | 3 (load port: groups of four, 5) | 3, load port included | 3, load port included (groups of four under `LOAD_GROUPS`, 5) | 3, load port included, by each load's own rule (4 behind an older read group's bank win) | 3 |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 100.0%, 100.0% | 96.7%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% | 100%, 100% |
| ECO cells added or moved, own check | <= 250 each | mend of the grant 260 and 0 (missed, pending) | ECO A 191 and 0 | ECO B 64 and 0 | none: connections on M1 to M5 alone | -- |
| ECO equivalence with the changed RTL | proved | equivalent (sign-off) | equivalent (own job after reset, and sign-off) | equivalent (own job after reset, and sign-off) | equivalent (own job after reset, and sign-off) | -- |

The sign-off command's port register skew also counts the bank registers
at the SRAM pins, which the plan clocks late on purpose (review R10).
The base keeps less setup margin than in run 022, because the mend of the
grant adds a term of the writers' readiness to the conflict loop (run 028).
Stepping C's worst path runs from the command queue through the restart
term, the spare buffer that repeats it and three spare gates of the edit
into the load release unit (run 029).

Power in the sustained workload is 95.1 mW for the base and 95.2 mW for
stepping B in run 029. SRAM timing and power rest on
the typical-only view and are estimates.

## Hand-off views

`make views` writes the views of each revision under
`build/flow/views/base/`, `build/flow/views/b/` and `build/flow/views/c/`,
checks the abstract and the constraints of each, and checks that stepping
C's abstract equals stepping B's. The views are listed below.

| View | File | Make target |
|---|---|---|
| Layout | `vrf_lane.gds` | `make views` (from `make final` for the base, `make eco` for stepping B, `make eco-c` for stepping C) |
| Abstract | `vrf_lane.lef`, supply pins on M7 open from above, keep-out free below M6 | `make views`, checked by `scripts/check_abstract.py`, and stepping C's against stepping B's by `scripts/same_abstract.py` |
| Timing at SS and FF, mode `func` | `vrf_lane_func_SS.lib`, `vrf_lane_func_FF.lib` (also as `vrf_lane_SS.lib`, `vrf_lane_FF.lib`) | `make views` |
| Timing at SS and FF, mode `shift` | `vrf_lane_shift_SS.lib`, `vrf_lane_shift_FF.lib` | `make views` |
| Netlist | `vrf_lane.v` | `make views` |
| Parasitics | `vrf_lane.spef` | `make views` |
| Constraints of both modes, stand-alone | `vrf_lane.func.sdc`, `vrf_lane.shift.sdc` | `make views`, checked by `scripts/check_handoff_sdc.tcl` |
| Clock insertion and `scan_en` delays at SS and FF | `doc/insertion_delay.rst`, generated by `scripts/insertion_table.py` | `make views` |
| Spare cell map | `doc/spare_map.rst`, generated by `scripts/spare_map.py` from the final base | `make spare-map` |
| Pin order | `flow/pins.tcl`, the input of the pin script | committed |
| SRAM views | the kit's `fakeram7_128x64` LEF and Liberty | not copied |

The integration notes (doc/integration.rst) give the outline, pins, power
grid, clocks, budgets, resets, ring registers, scan chains, revisions and
spare cells.

## RTL freeze

The base RTL was frozen at commit 69e5332 and changed three times after the
freeze: at commit 75e5c47 for a review finding (a stalled stream could hold
a waiting command's slot for ever), at commit f4bdebb, which moved the
load port's chaining rule into a load release unit so that each ECO fits
its limit of 250 cells (runs 013 to 017), and at commit 07fdf18 for the
ready term of a read group that takes the bypass (review M1). The second
change is proved equal to the RTL of 75e5c47 at every output of the
scheduler under the current grant unit (`make proofs`). The layout of the
second change stays frozen (flow variant `frozen`, built from rtl/ with
`eco/eco_grant.patch` taken back), and the third change is an ECO on it,
the mend of the grant, which gives the base. Steppings B and C change the
RTL only through the patches in `eco/`, which make applies to copies: ECO A
and ECO B to rtl/ for stepping B, and stepping C's patch to stepping B's
copy for stepping C.

## Closed and open

Closed:

- the specification, the interface description, the floorplan sizes, the
  integration notes and the review table with its reviews of the plan (R1
  to R16), of the load release unit (R17 to R20), of the supply pins on M7
  (R21 to R28), of the spare cells and stepping C (S1 to S3, C1 to C6), of
  the mend of ECO A (M1 to M5) and of the mend of the grant (G1 to G3)
  (doc/);
- the reference model, the RTL, and the testbench of the four databases,
  whose twelve runs pass on each, with full line and branch coverage;
- the mend of the grant, as an ECO on the frozen layout, with the
  testbench case that hangs without it;
- constraints for the modes `func` and `shift`, the floorplan with its
  spare clusters, the power grid with its supply pins on M7, scan, the clock
  tree with the early SRAM branch, routing with a setup and hold repair on
  the routed wires, GDS and the hand-off views of the three revisions;
- the base, the ECO A database, stepping B and stepping C, each with
  SIGNOFF PASS in run 029 (and with `--release` in run 026, before the
  mend of the grant), ECO A and ECO B within 250 cells each and every spare
  handed on from the base, and stepping C built as a change of connections
  on M1 to M5 alone;
- the own equivalence jobs of the three ECO databases, each proved after
  a reset of both clocks (Tools, section 4);
- the proof of the new base RTL against the frozen RTL, and of the
  surviving mutants of ECO A and stepping B against their RTL
  (`make proofs`).

Open: the cell count of the mend of the grant stands in `signoff/pending`,
so main is not signed off in full although every sign-off run of run 029
passed. No `--release` run has been made since release 1.2.

Known weaknesses:

- the mend of the grant adds 260 cells to the frozen layout against the
  limit of 250, 217 of them buffers of the layout update's repair of the
  conflict loop (`signoff/pending`);
- the bench case `load_behind_fma` leaves the slot-wait part of its bound
  unexercised and sees the held group only through the store's timing;

- the base carries the read ports' load bypass terms, held off by a register
  of the load release unit, so that ECO A changes that unit alone (R17);
- the block follows the frozen RTL by proof of the scheduler alone, since
  no other module changed, and not by a proof of the whole block;
- the conflict loop misses the plan's 800 ps by about 200 ps while meeting
  the clock (run 009);
- the start cells are locked through each ECO's layout update, so that
  its repair buffers paths instead of resizing and moving start cells (run
  023), and ECO A adds 191 cells of its 250 (run 029);
- stepping C finds the restart of the load release unit by comparing
  simulation traces of the RTL and the stepping-B netlist, and classes the
  loads of `LOAD_GROUPS` by evaluating the unit's logic on random register
  states; both rest on the tests and samples that they ran, and the
  equivalence of stepping C with its RTL is the proof that the edit is
  right;
- stepping C's restart term reaches the load release unit through a spare
  buffer and three spare gates, and leaves 17.4 ps of setup at SS against
  stepping B's 78.7 ps (run 029);
- the own equivalence jobs prove the ECO A database, stepping B and
  stepping C only from a reset of both clocks, because in mode `replace`
  the search finds no relation between their registers since the base
  carries spares, and the jobs of ECO A and stepping B prove on 4 threads
  but not within their budget on 8;
- `test=load_rule` of stepping C still tells the rule of a load from
  follower elements that happen to wait, and some of its loads show only
  one such element;
- the testbench allows one cycle more on a load follower for each older
  read group that may still run in the load's write slot, which assumes that
  such a group costs the load's write one cycle at most, and it counts no
  older FMA or ALU write stream;
- in stepping B, which element of a running follower first sees a new
  `LOAD_GROUPS` value is not fixed at the pins, because the write crosses
  from the ring clock, and the testbench checks those elements for value
  and order only;
- the ring crossing relies on the ring reset lasting longer than two core
  cycles, and on the power-on order of the two resets (specification,
  section 6); the crossing models in `model/murphi/` show both conditions;
- the drop along a supply pin between the top's M8 straps is left to the
  top level's share, and no top-level grid has been drawn over the
  abstract (integration notes, section 4).

## Test

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the testbench, coverage and the mutants through the sign-off command,
the unit tests, the four-state reset check, the flow through detailed
placement with its checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections, the load bypass, the early
sign-off run, the floorplan, scan and spare check, and the spare check on a
bad input), and the equivalence check of the placed netlist against the
RTL. It passed in 19 minutes on 8 threads from a clean checkout of commit
fdd899f with an empty HOME, beside the end of the sign-off runs of run
029, and in 6.4 minutes with no other job on the machine at commit 6b09d8e.

`make signoff` rebuilds the four databases to GDS and runs every own
script, the proofs and a whole sign-off run of each database. It needs
8 threads for the layout, then four sign-off runs of three tools each,
started 15 minutes apart, and the proofs on four threads, 15 cores in all,
and about 41 GB of memory: run 029 peaked at 39.2 GB for the machine,
with 13.1, 13.8, 13.9 and 14.1 GB for the base, ECO A, stepping B and
stepping C runs. In run 027 the layout and the own scripts took about 50
minutes and the four sign-off runs 90 minutes, on a machine of 15 cores and
47 GB, 140 minutes together. In run 029 the own scripts took 46 minutes
and the four sign-off runs 160 minutes.

`make proofs` runs the proofs alone (about 15 minutes on four threads),
`make lockstep` the lockstep simulation of both schedulers, and
`make model` the Murphi models.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every result, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA,
Verilator, Yosys, ABC, sby with Yices and OpenROAD-flow-scripts on the
ASAP7 platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of the base revision, one module per file |
| `eco/` | the RTL patches of the mend of the grant, ECO A, ECO B and ECO C, and of the mend of ECO A, which the build no longer applies, the design files of the ECO databases, the ECO layout scripts, and the net finder, edit, cut-back and routing scripts of stepping C |
| `sim/` | behavioural models of the SRAM and the clock gate cell, for simulation |
| `model/` | the reference model, and the Murphi models of the crossing and the chaining rules |
| `tb/` | the top-level testbench of the four databases |
| `tests/` | the testbench runner, unit tests, the four-state check, the lockstep simulation of the scheduler, the invariants and proof runner in `tests/formal/`, and test inputs |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, macros, power grid with its supply pins, spare clusters, scan, clock tree, routed repair and view hooks, the abstract's pin cut, the pictures, and the flow settings |
| `tools/` | the tool-specific make include, synthesis script, repair and ECO hooks and equivalence job |
| `scripts/` | the layout, floorplan and spare, load bypass, clock, scan, ECO and spare hand-on, abstract and hand-off constraint checks, the abstract comparison, the pin, insertion, spare map and routing usage tables, the RTL invariant and equivalence proofs, and the memory sampler of `make signoff` |
| `signoff/` | the sign-off configurations of the four databases, the locked limits and the open items |
| `doc/` | specification, interface description, floorplan sizes, integration notes, verification and review table |
| `runs/` | the table of runs and a record of each run that decided something |
