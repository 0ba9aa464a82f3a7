# vrf_lane: vector register file lane slice

`vrf_lane` is one lane slice of the vector register file of a long-vector
RISC-V processor. It holds 64 elements of each of the 32 vector registers in
16 element-interleaved SRAM banks (`fakeram7_128x64`), and serves ten read
streams (six FMA operands, two ALU operands, a mask read and a store read)
and four write streams (two FMA pipes, the ALU and the load unit) through a
16-to-10 read crossbar, a 4-to-16 write crossbar, per-port skew buffers, a
chaining bypass and a slot scheduler. With 14 streams in distinct slots it
moves 14 elements per cycle. It is built in ASAP7 at 850 MHz at the slow
corner, as one flat level with about 48,000 cells and 16 macros as placed.
Stepping B adds two functional ECOs on the routed base: load chaining by
element (ECO A) and a control bit that turns it off (ECO B).

![Routed layout](runs/014-routed.png)

The picture shows the routed base layout of run 014: the control band with
the scheduler at the south, two rows of eight SRAMs in four pair columns, and
the datapath band under the north pin wall, with the keep-out at the
south-east corner.

## Status

The base revision gave **SIGNOFF PASS** in a whole sign-off run of the
routed database built by `make signoff` from a clean checkout (run 014), and
every own script of the base passed. Stepping B passed 25 checks in its own
whole run on the same build, and its constraint audit, which ran past the
command's time-out there, passed all four of its checks when run again on
that build with doubled time-outs. Stepping B is **not signed off**:
both ECOs miss the limit of 250 added or moved cells (ECO A 593 and 98,
ECO B 691 and 177), which the project's own ECO check reports. That miss is listed in `signoff/pending`
with its cause, and its figures come from run 014 at commit 28fa607.

## Targets and results

The figures below come from run 014, a `make signoff` from a clean checkout
(flow of commit 28fa607, sign-off configurations of commit d2a0cc5 for the
base and 87cab11 for stepping B); the bench figures come from the sign-off
runs of the testbench in that run.

| Target | Specification | Base | Stepping B | Run |
|---|---|---|---|---|
| Setup at SS, TT and FF, routed and extracted, 35 ps uncertainty | >= 0 | +63.9 ps at SS | +52.9 ps at SS | 014 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +11.4 ps at FF | +6.4 ps at FF | 014 |
| Port budgets (north 470 ps, east 590 ps, west 640 ps, ring 40%) | input and output delays of the constraints | met (sign-off slack) | met | 014 |
| Utilization (cells with taps and SRAMs, core less keep-out) | 45% | 45.0% placed, 45.7% after the tree | -- | 012, 014 |
| Aspect ratio | 1.3 to 1.6 | 1.569 | 1.569 | 014 |
| SLVT share of cells | <= 32% | 1.8% | -- | 014 |
| Cells as placed | about 50,000 | 48,164 (SKEW_DEPTH 6, the largest accepted) | 48,427 | 014 |
| Static IR drop per rail, 3 mW per SRAM (estimate) | <= 3% | 0.67% | 0.68% | 014 |
| DRC, LVS, antennas, router checks | clean | clean | clean | 014 |
| Scan chains | <= 500 flops | 20 core chains of at most 429 and a ring chain of 98, all shifted | 21 chains of at most 429, all shifted | 014 |
| Data port registers from the mean clock arrival | <= 30 ps | 23.6 ps at SS, 12.7 ps at FF | 23.8 ps, 12.5 ps | 014 |
| SRAM clock ahead of bank registers at FF | >= 50 ps | 63.7 ps | 63.5 ps | 014 |
| Sustained workload | 14 accesses per cycle | 14.000 (13.645 over the whole run) | 14.000 | 014 |
| Request to operand | <= 6 cycles | 5 | 5 | 014 |
| Write to chained reader | <= 3 cycles | 3 (load port: groups of four, 5) | 3, load port included | 014 |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | 014 |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 100%, 95% | 014 |
| ECO cells added or moved | <= 250 each | -- | ECO A 691, ECO B 868 (missed) | 014 |
| ECO equivalence with the changed RTL | proved | -- | equivalent (own job and sign-off) | 014 |

The sign-off command's own port register skew also counts the bank
registers at the SRAM pins, which the plan clocks late on purpose (review
R10), and gives 39.6 ps for the base against its bar of 58.8 ps.

Power in the sustained workload is 94.9 mW for the base, of which 86.9 mW is
in the SRAMs. SRAM timing and power rest on the typical-only view and are
estimates.

## RTL freeze

The base RTL was frozen at commit 69e5332 and changed once after the freeze,
at commit 75e5c47, for a review finding (a stalled stream could hold a
waiting command's slot for ever). A later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test, given in its
commit message. Stepping B changes the RTL only through the patches in
`eco/`, which make applies to copies.

## Closed and open

Closed:

- the specification, the interface description, the floorplan sizes and the
  review table with its second review (R12 to R16) (doc/);
- the reference model, the RTL, and the testbench of both revisions, whose
  twelve runs pass on each, with full line and branch coverage;
- constraints for the modes `func` and `shift`, the floorplan, power grid,
  scan, clock tree with the early SRAM branch, routing to GDS and the
  hand-off views;
- the base revision, signed off from a clean checkout (run 014), with the
  scan shift through all 21 chains, the four-state reset check, the clock
  check and the load bypass check;
- stepping B built by two scripted ECOs on the routed base, proved
  equivalent to its RTL and run through the whole sign-off (run 014).

Open (each stands in `signoff/pending` with its figure):

- ECO A adds or moves 691 cells and ECO B 868, against 250 each. The
  scheduler computes each chaining term for every outcome of the proceed
  signals at ten read ports, so ECO A's term lands in sixty places, and
  ECO B brings back the group-of-four logic that ECO A let synthesis remove.
  Three formulations of ECO A were measured (run 013). A stepping B within
  the limit would need the element-wise load term in the base, held off by a
  register, which changes the frozen base RTL and has not been made.

Known weaknesses:

- hold at FF is thin in both revisions (+11.4 ps in the base, +6.4 ps in
  stepping B, each with the 8 ps uncertainty);
- the conflict loop misses the plan's 800 ps by about 200 ps while meeting
  the clock (run 009);
- in stepping B one mutant of the sign-off's draw survived: the reset value
  of one bit of a read operand's element counter, which is loaded at every
  dispatch before it is read, so no test at the pins can show it (reasoned,
  not proved);
- which element of a running follower first sees a new `LOAD_GROUPS` value
  is not fixed at the pins, because the write crosses from the ring clock,
  and the testbench checks those elements for value and order only;
- the ring crossing relies on the ring reset lasting longer than two core
  cycles, and on the power-on order of the two resets (specification,
  section 6); the crossing models in `model/murphi/` show both conditions;
- the ECO A database has no sign-off run of its own; stepping B, with both
  ECOs, is signed off whole.

## Test

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the testbench, coverage and the mutants through the sign-off command,
the unit tests, the four-state reset check, the flow through detailed
placement with its checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections, the load bypass, the early
sign-off run and the floorplan and scan check), and the equivalence check of
the placed netlist against the RTL. It took 15 minutes on 8 threads from a
clean checkout of commit f6224a8 with an empty HOME. `make signoff` rebuilds both revisions to GDS and runs every own
script and a whole sign-off of each (about two and a half hours).
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF and constraints), and `make model` runs the Murphi models.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every result, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator,
Yosys and OpenROAD-flow-scripts on the ASAP7 platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of the base revision, one module per file |
| `eco/` | the RTL patches of ECO A and ECO B, the stepping-B design file and the ECO layout scripts |
| `sim/` | behavioural models of the SRAM and the clock gate cell, for simulation |
| `model/` | the reference model, and the Murphi models of the crossing and the chaining rules |
| `tb/` | the top-level testbench of both revisions |
| `tests/` | the testbench runner, unit tests, the four-state check and test inputs |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree and view hooks, and the flow settings |
| `tools/` | the tool-specific make include, synthesis script, ECO hook and equivalence job |
| `scripts/` | the layout, floorplan, load bypass, clock, scan and ECO checks |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | specification, interface description, floorplan sizes, verification and review table |
| `runs/` | the table of runs and a record of each run that decided something |
