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

![Routed layout](runs/022-routed.png)

The picture shows the routed base layout of run 022: the control band with
the scheduler at the south, two rows of eight SRAMs in four pair columns, the
datapath band under the north pin wall, the keep-out at the south-east
corner, and the vertical M7 straps that are the block's supply pins.

## Release 1.1

Release 1.1 is commit 68928d7, and it is signed off (run 022). One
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

The figures below come from run 022 at commit 68928d7, from the sign-off
command unless the row names an own script, and the bench figures from the
sign-off runs of the testbench in that run. The last column gives the base
of release 1.0 (run 018, commit 4ce1727).

| Target | Specification | Base | ECO A | Stepping B | Base, run 018 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 27 checks |
| Setup at SS, TT and FF, routed and extracted, 35 ps uncertainty | >= 0 | +89.0 ps at SS | +88.8 ps at SS | +85.4 ps at SS | +87.2 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +14.3 ps at FF | +14.3 ps at FF | +14.1 ps at FF | +13.7 ps |
| Port budgets (north 470 ps, east 590 ps, west 640 ps, ring 40%) | input and output delays of the constraints | met | met | met | met |
| Registers at ports from their mean, sign-off | <= 58.8 ps | 51.8 ps | 51.8 ps | 53.0 ps | 44.3 ps |
| Data port registers from the mean clock arrival, own check | <= 30 ps | 20.7 ps at SS, 14.1 ps at FF | 20.7 ps, 14.0 ps | 20.8 ps, 13.5 ps | 25.3 ps, 15.0 ps |
| SRAM clock ahead of bank registers at FF, own check | >= 50 ps | 57.0 ps | 57.0 ps | 57.0 ps | 59.4 ps |
| Utilization (cells with taps and SRAMs, core less keep-out), own check | 45% | 45.8% after the tree | -- | -- | 45.8% |
| Outline | at most 31,540 um2, aspect 1.3 to 1.6 | 31,540 um2, 1.569 | same | same | same |
| SLVT share of cells, own check | <= 32% | 0.6% after the tree | -- | -- | 0.4% |
| Cells as placed | about 50,000 | 48,041 (SKEW_DEPTH 6, the largest accepted) | 48,052 | 48,088 | 47,866 |
| Static IR drop per rail, 3 mW per SRAM (estimate), fed at the M7 pins | <= 3% | 0.68% (4.77 mV, 0.76% of 0.63 V) | 0.68% | 0.68% | 0.85% at the M6 pins |
| DRC, LVS, router checks | clean | clean | clean | clean | clean |
| Supply pins reachable from M8, own check of the abstract | every pin | 40 of 40 on M7, none obstructed | -- | 40 of 40 | 0 of 54 (fails) |
| Scan chains, own check | <= 500 flops | 21 chains of at most 430, all shifted | same | at most 430, all shifted | same |
| Sustained workload | 14 accesses per cycle | 14.000 (13.645 over the whole run) | 14.000 | 14.000 | 14.000 |
| Request to operand | <= 6 cycles | 5 | 5 | 5 | 5 |
| Write to chained reader | <= 3 cycles | 3 (load port: groups of four, 5) | 3, load port included | 3, load port included (groups of four under `LOAD_GROUPS`, 5) | 3 |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 100% | 96.7%, 100% (survivor proved equivalent) | 100%, 95% (survivor proved equivalent) | 100%, 100% |
| ECO cells added or moved, own check | <= 250 each | -- | 29 and 3 | 47 and 10 (against ECO A) | -- |
| ECO equivalence with the changed RTL | proved | -- | equivalent (own job and sign-off) | equivalent (own job and sign-off) | -- |

The sign-off command's port register skew also counts the bank registers
at the SRAM pins, which the plan clocks late on purpose (review R10).

Power in the sustained workload is 94.8 mW for the base, of which 86.9 mW
is in the SRAMs. SRAM timing and power rest on the
typical-only view and are estimates.

## Hand-off views

`make views` writes the views of each revision under
`build/flow/views/base/` and `build/flow/views/b/`, and checks the abstract
and the constraints of both. The views are listed below.

| View | File | Make target |
|---|---|---|
| Layout | `vrf_lane.gds` | `make views` (from `make final` for the base, `make eco` for stepping B) |
| Abstract | `vrf_lane.lef`, supply pins on M7 open from above, keep-out free below M6 | `make views`, checked by `scripts/check_abstract.py` |
| Timing at SS and FF, mode `func` | `vrf_lane_func_SS.lib`, `vrf_lane_func_FF.lib` (also as `vrf_lane_SS.lib`, `vrf_lane_FF.lib`) | `make views` |
| Timing at SS and FF, mode `shift` | `vrf_lane_shift_SS.lib`, `vrf_lane_shift_FF.lib` | `make views` |
| Netlist | `vrf_lane.v` | `make views` |
| Parasitics | `vrf_lane.spef` | `make views` |
| Constraints of both modes, stand-alone | `vrf_lane.func.sdc`, `vrf_lane.shift.sdc` | `make views`, checked by `scripts/check_handoff_sdc.tcl` |
| Clock insertion and `scan_en` delays at SS and FF | `doc/insertion_delay.rst`, generated by `scripts/insertion_table.py` | `make views` |
| Pin order | `flow/pins.tcl`, the input of the pin script | committed |
| SRAM views | the kit's `fakeram7_128x64` LEF and Liberty | not copied |

The integration notes (doc/integration.rst) give the outline, pins, power
grid, clocks, budgets, resets, ring registers, scan chains and revisions.

## RTL freeze

The base RTL was frozen at commit 69e5332 and changed twice after the
freeze: at commit 75e5c47 for a review finding (a stalled stream could hold
a waiting command's slot for ever), and at commit f4bdebb, which moved the
load port's chaining rule into a load release unit so that each ECO fits
its limit of 250 cells (runs 013 to 017). The second change is proved equal
to the RTL of 75e5c47 at every output of the scheduler, the only module
that it touched (`make proofs`). Stepping B changes the RTL only through
the patches in `eco/`, which make applies to copies.

## Closed and open

Closed:

- the specification, the interface description, the floorplan sizes, the
  integration notes and the review table with its reviews of the plan (R1
  to R16), of the load release unit (R17 to R20) and of the supply pins on
  M7 (R21 to R28) (doc/);
- the reference model, the RTL, and the testbench of the three databases,
  whose twelve runs pass on each, with full line and branch coverage;
- constraints for the modes `func` and `shift`, the floorplan, the power
  grid with its supply pins on M7, scan, the clock tree with the early SRAM
  branch, routing with a setup and hold repair on the routed wires, GDS and
  the hand-off views of both revisions;
- the base, the ECO A database and stepping B, signed off in one
  `make signoff` from a clean checkout of release 1.1 (run 022) with every
  own script passing, each ECO a script on the routed database before it,
  within 250 cells and proved equivalent to its RTL;
- the proof of the new base RTL against the frozen RTL, and of the
  surviving mutants of ECO A and stepping B against their RTL
  (`make proofs`).

Open: no item stands in `signoff/pending`.

Known weaknesses:

- the base carries the read ports' load bypass terms, held off by a register
  of the load release unit, so that ECO A changes that unit alone (R17);
- the block follows the frozen RTL by proof of the scheduler alone, since
  no other module changed, and not by a proof of the whole block;
- the conflict loop misses the plan's 800 ps by about 200 ps while meeting
  the clock (run 009);
- which element of a running follower first sees a new `LOAD_GROUPS` value
  is not fixed at the pins, because the write crosses from the ring clock,
  and the testbench checks those elements for value and order only;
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
sign-off run and the floorplan and scan check), and the equivalence check of
the placed netlist against the RTL. It took 10.8 minutes on 8 threads from a
clean checkout of commit 7a48db8 with an empty HOME.

`make signoff` rebuilds the three databases to GDS and runs every own
script, the proofs and a whole sign-off run of each database. It needs
8 threads for the layout, then three sign-off runs of three tools each
and the proofs on four threads, 15 cores in all, and about 31 GB of memory:
run 022 peaked at 30.3 GB for the machine, with 13.0, 15.2 and 13.7 GB for
the base, ECO A and stepping B runs. It took 2 hours 10 minutes on a
machine of 15 cores and 47 GB with no other job, of which 20 minutes for
the layout and the own scripts and 80 to 81 minutes for each sign-off run.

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
| `eco/` | the RTL patches of ECO A and ECO B, the design files of both ECO databases and the ECO layout scripts |
| `sim/` | behavioural models of the SRAM and the clock gate cell, for simulation |
| `model/` | the reference model, and the Murphi models of the crossing and the chaining rules |
| `tb/` | the top-level testbench of the three databases |
| `tests/` | the testbench runner, unit tests, the four-state check, the lockstep simulation of the scheduler, the invariants and proof runner in `tests/formal/`, and test inputs |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, macros, power grid with its supply pins, scan, clock tree, routed repair and view hooks, the abstract's pin cut, and the flow settings |
| `tools/` | the tool-specific make include, synthesis script, repair and ECO hooks and equivalence job |
| `scripts/` | the layout, floorplan, load bypass, clock, scan, ECO, abstract and hand-off constraint checks, the pin, insertion and routing usage tables, the RTL invariant and equivalence proofs, and the memory sampler of `make signoff` |
| `signoff/` | the sign-off configurations of the three databases, the locked limits and the open items |
| `doc/` | specification, interface description, floorplan sizes, integration notes, verification and review table |
| `runs/` | the table of runs and a record of each run that decided something |
