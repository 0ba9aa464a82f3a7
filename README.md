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

![Routed layout](runs/018-routed.png)

The picture shows the routed base layout of run 018: the control band with
the scheduler at the south, two rows of eight SRAMs in four pair columns, and
the datapath band under the north pin wall, with the keep-out at the
south-east corner.

## Release 1.0

Release 1.0 is commit 4ce1727. Run 018 built it with `make signoff` from a
clean checkout with an empty build folder: the base, the ECO A database and
stepping B to GDS, every own script of each, the hand-off views of the base
and stepping B, and a whole run of the sign-off command on each database.
The kernel stopped stepping B's first sign-off run for lack of memory, so
that `make signoff` ended with an error, and stepping B's run was started
again alone on the same build and passed.

The base, the ECO A database and stepping B each gave **SIGNOFF PASS**, so
both revisions that are handed over are signed off. Every own script passed
on each database: both ECOs stay within the limit of 250 added or moved
cells (ECO A 36 and 11, ECO B 65 and 15, against 593 and 98, and 691 and
177, before the load release unit of run 015), both ECO databases are
proved equivalent to their changed RTL, all 21 scan chains of each shift a
pattern, and the clock check passes at SS and FF. Two items stay open in
`signoff/pending`: the new base RTL is not proved equal to the frozen RTL
(run 015), and the surviving mutant of stepping B is reasoned and not
proved equivalent (run 018). Later commits add records, documents and
tests, and change no RTL, constraint or flow script of the release.

## Targets and results

The figures below come from run 018 at commit 4ce1727, from the sign-off
command unless the row names an own script, and the bench figures from the
sign-off runs of the testbench in that run.

| Target | Specification | Base | ECO A | Stepping B |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks |
| Setup at SS, TT and FF, routed and extracted, 35 ps uncertainty | >= 0 | +87.2 ps at SS | +87.5 ps at SS | +82.3 ps at SS |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +13.7 ps at FF | +13.4 ps at FF | +12.2 ps at FF |
| Port budgets (north 470 ps, east 590 ps, west 640 ps, ring 40%) | input and output delays of the constraints | met | met | met |
| Utilization (cells with taps and SRAMs, core less keep-out), own check | 45% | 45.8% after the tree | -- | -- |
| Outline | at most 31,540 um2, aspect 1.3 to 1.6 | 31,540 um2, 1.569 | same | same |
| SLVT share of cells, own check | <= 32% | 0.4% | -- | -- |
| Cells as placed | about 50,000 | 47,866 (SKEW_DEPTH 6, the largest accepted) | 47,877 | 47,912 |
| Static IR drop per rail, 3 mW per SRAM (estimate) | <= 3% | 0.85% | 0.85% | 0.85% |
| DRC, LVS, router checks | clean | clean | clean | clean |
| Scan chains, own check | <= 500 flops | 21 chains of at most 430, all shifted | same | at most 430, all shifted |
| Data port registers from the mean clock arrival, own check | <= 30 ps | 25.3 ps at SS, 15.0 ps at FF | 25.4 ps, 15.0 ps | 25.4 ps, 15.0 ps |
| SRAM clock ahead of bank registers at FF, own check | >= 50 ps | 59.4 ps | 59.4 ps | 59.4 ps |
| Sustained workload | 14 accesses per cycle | 14.000 (13.645 over the whole run) | 14.000 | 14.000 |
| Request to operand | <= 6 cycles | 5 | 5 | 5 |
| Write to chained reader | <= 3 cycles | 3 (load port: groups of four, 5) | 3, load port included | 3, load port included (groups of four under `LOAD_GROUPS`, 5) |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 100% | 100%, 95% |
| ECO cells added or moved, own check | <= 250 each | -- | 36 and 11 | 65 and 15 (against ECO A) |
| ECO equivalence with the changed RTL | proved | -- | equivalent (own job and sign-off) | equivalent (own job and sign-off) |

The sign-off command's own port register skew also counts the bank
registers at the SRAM pins, which the plan clocks late on purpose (review
R10), and gives 44.3 ps for the base against its bar of 58.8 ps.

Power in the sustained workload is 94.8 mW for the base, of which 86.9 mW is
in the SRAMs. SRAM timing and power rest on the typical-only view and are
estimates.

## Hand-off views

`make views` writes the views of each revision under
`build/flow/views/base/` and `build/flow/views/b/`. The views and the make
targets that build them are listed below.

| View | File | Make target |
|---|---|---|
| Layout | `vrf_lane.gds` | `make views` (from `make final` for the base, `make eco` for stepping B) |
| Abstract | `vrf_lane.lef`, keep-out free below M6 | `make views` |
| Timing at SS and FF, mode `func` | `vrf_lane_SS.lib`, `vrf_lane_FF.lib` | `make views` |
| Netlist | `vrf_lane.v` | `make views` |
| Parasitics | `vrf_lane.spef` | `make views` |
| Constraints of both modes | `vrf_lane.sdc`, `vrf_lane.func.sdc`, `vrf_lane.shift.sdc` | `make views` |
| Pin order | `flow/pins.tcl`, the input of the pin script | committed |
| SRAM views | the kit's `fakeram7_128x64` LEF and Liberty | not copied |

The integration notes (doc/integration.rst) give the outline, pins, power
grid, clocks, budgets, resets, ring registers, scan chains and revisions.

## RTL freeze

The base RTL was frozen at commit 69e5332 and changed twice after the
freeze: at commit 75e5c47 for a review finding (a stalled stream could hold
a waiting command's slot for ever), and at commit f4bdebb, which moved the
load port's chaining rule into a load release unit so that each ECO fits
its limit of 250 cells (runs 013 to 017). Stepping B changes the RTL only
through the patches in `eco/`, which make applies to copies.

## Closed and open

Closed:

- the specification, the interface description, the floorplan sizes, the
  integration notes and the review table with its reviews of the plan (R1
  to R16) and of the load release unit (R17 to R20) (doc/);
- the reference model, the RTL, and the testbench of the three databases,
  whose twelve runs pass on each, with full line and branch coverage;
- constraints for the modes `func` and `shift`, the floorplan, power grid,
  scan, clock tree with the early SRAM branch, routing with a hold repair
  on the routed wires, GDS and the hand-off views of both revisions;
- the base, the ECO A database and stepping B, built and signed off from a
  clean checkout of the release commit (run 018), each ECO a script on the
  routed database before it, within 250 cells and proved equivalent to its
  RTL.

Open (it stands in `signoff/pending` with its figure):

- The new base RTL is not proved equal to the frozen RTL. The checker in
  mode `reset` and the PDR miter of `scripts/rtl_equivalence.sh` left the
  proof undecided, and a lockstep simulation of the two schedulers matched
  every output over 16 million random cycles (run 015).

Known weaknesses:

- the base carries the read ports' load bypass terms, held off by a register
  of the load release unit, so that ECO A changes that unit alone (R17);
- in ECO A one mutant of the sign-off's draw survives, in one copy of the
  term that tells whether a reader follows the load, which a simulation
  shows cannot change the ports there (not proved); a second survivor of
  run 018 is killed by a bench case added after the release (commit
  fda906e), which was shown on a mutated copy of the RTL and not in a new
  sign-off run;
- in stepping B one mutant of the sign-off's draw survives, as in run 014:
  the reset value of one bit of a read operand's element counter, which is
  loaded at every dispatch before it is read; its equivalence with the RTL
  was run with `scripts/rtl_equivalence.sh` and stayed undecided after
  900 s, so it is reasoned and not proved;
- the conflict loop misses the plan's 800 ps by about 200 ps while meeting
  the clock (run 009);
- which element of a running follower first sees a new `LOAD_GROUPS` value
  is not fixed at the pins, because the write crosses from the ring clock,
  and the testbench checks those elements for value and order only;
- the ring crossing relies on the ring reset lasting longer than two core
  cycles, and on the power-on order of the two resets (specification,
  section 6); the crossing models in `model/murphi/` show both conditions;
- the integration items of the integration notes, section 13 (supply pins
  under the abstract's M7 obstruction, no Liberty view of mode `shift`).

## Test

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the testbench, coverage and the mutants through the sign-off command,
the unit tests, the four-state reset check, the flow through detailed
placement with its checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections, the load bypass, the early
sign-off run and the floorplan and scan check), and the equivalence check of
the placed netlist against the RTL. It took 16 minutes on 8 threads from a
clean checkout of commit b2223a4 with an empty HOME. `make signoff` rebuilds the three
databases to GDS and runs every own script and a whole sign-off of each
(about two hours, with the three sign-off runs side by side). `make rtl-equivalence` runs the sequential proof of the
scheduler against the frozen RTL, `make lockstep` the lockstep simulation of
both schedulers, and `make model` the Murphi models.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every result, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator,
Yosys, ABC and OpenROAD-flow-scripts on the ASAP7 platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of the base revision, one module per file |
| `eco/` | the RTL patches of ECO A and ECO B, the design files of both ECO databases and the ECO layout scripts |
| `sim/` | behavioural models of the SRAM and the clock gate cell, for simulation |
| `model/` | the reference model, and the Murphi models of the crossing and the chaining rules |
| `tb/` | the top-level testbench of the three databases |
| `tests/` | the testbench runner, unit tests, the four-state check, the lockstep simulation of the scheduler and test inputs |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routed repair and view hooks, and the flow settings |
| `tools/` | the tool-specific make include, synthesis script, repair and ECO hooks and equivalence job |
| `scripts/` | the layout, floorplan, load bypass, clock, scan, ECO, pin table and RTL equivalence checks |
| `signoff/` | the sign-off configurations of the three databases, the locked limits and the open items |
| `doc/` | specification, interface description, floorplan sizes, integration notes, verification and review table |
| `runs/` | the table of runs and a record of each run that decided something |
