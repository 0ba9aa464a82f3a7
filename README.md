# vrf_lane: vector register file lane slice

`vrf_lane` is one lane slice of the vector register file of a long-vector
RISC-V processor. It holds 64 elements of each of the 32 vector registers in
16 element-interleaved SRAM banks (`fakeram7_128x64`), and serves ten read
streams (six FMA operands, two ALU operands, a mask read and a store read)
and four write streams (two FMA pipes, the ALU and the load unit) through a
16-to-10 read crossbar, a 4-to-16 write crossbar, per-port skew buffers, a
chaining bypass and a slot scheduler. With 14 streams in distinct slots it
moves 14 elements per cycle. It is built in ASAP7 at 850 MHz at the slow
corner, as one flat level with about 45,000 cells and 16 macros as placed.

![Routed layout](runs/010-routed.png)

The picture shows the routed layout of run 010: the control band with the
scheduler at the south, two rows of eight SRAMs in four pair columns, and the
datapath band under the north pin wall, with the keep-out at the south-east
corner.

## Status

The base revision is **not signed off**. The routed database of the frozen
RTL (run 011, flow of commit 8d15885) gave SIGNOFF PASS in a whole sign-off
run, but it misses the plan's own 30 ps target for port registers at the
slow corner, and no `make signoff` from a clean checkout has run yet. The
earlier RTL of commit 7fa2ddb was routed and signed off first (run 010).
Figures of runs 001 to 011 are from the commits that `runs/README.rst`
names for each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, FF and TT, routed and extracted, frozen RTL | >= 0 | +37.1 ps at SS | 011 |
| Hold at SS, FF and TT, with 8 ps uncertainty, frozen RTL | >= 0 | +9.3 ps at FF | 011 |
| Placed timing at SS, ideal clocks, frozen RTL | WNS no worse than -59 ps (5% of 1,176 ps) | +100.0 ps | 009 |
| Conflict loop | one cycle, 800 ps planned | 998.5 ps arrival, +101.8 ps slack | 009 |
| Grant to bank registers (R9) | 1,000 ps | 896.7 ps | 009 |
| Pin to scheduler (R5) | 671 ps inside the block | 337.5 ps | 009 |
| SRAM clock ahead of bank registers at FF | >= 50 ps | 60.3 ps (placement parasitics) | 008 |
| Port registers from the mean clock arrival | <= 30 ps | 45.8 ps at SS (sign-off `port_skew_ns`) | 011 |
| Utilization (cells with taps and SRAMs, core less keep-out) | 45% | 47.0% after the tree, the top of the floorplan check's band | 011 |
| Aspect ratio | 1.3 to 1.6 | 1.546 | 004 |
| SLVT share of cells | <= 32% | 1.6% | 009 |
| Cells as placed, taps aside | about 50,000 | 45,050 (SKEW_DEPTH 6, the largest accepted) | 009 |
| Static IR drop per rail, 3 mW per SRAM (estimate) | <= 3% | 1.45% | 011 |
| DRC, LVS, antennas, router checks | clean | clean | 011 |
| Scan chains | <= 500 flops | 19 core chains of at most 450 and one ring chain of 98, all shifted through | 011 |
| Sustained workload | 14 accesses per cycle | 14.000 | bench `test=workload` |
| Request to operand | <= 6 cycles | 5 | bench, every run |
| Write to chained reader | <= 3 cycles | 3 | bench `test=chain` |
| Coverage of lines and branches | >= 90% | 100%, 100% | bench |
| Mutants caught, all and control | >= 85%, >= 70% | 30 of 30, 20 of 20 | bench |

Power in the sustained workload was 95.0 mW, of which the sign-off counts
86.9 mW in the SRAMs (run 011). SRAM figures rest on the typical-only view
and are estimates.

## RTL freeze

The RTL is frozen at commit 69e5332, after the last change that the
testbench and the placed timing called for. A later change to `rtl/` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit message.
Stepping B is to change it only through ECO patches that make applies to a copy.

## Closed and open

Closed:

- the specification, the interface description and the review table (doc/);
- the reference model, the RTL of every unit, and the testbench with twelve
  runs, which all pass under `signoff run --only lock,design,bench`, with
  100% of lines and branches covered and 30 of 30 mutants caught (20 of 20 in
  control logic);
- constraints for the modes `func` and `shift`, the floorplan, macro and pin
  placement, power grid, scan flop swap, taps, placement, and the clock tree
  with the early SRAM branch;
- the CI flow checks and the equivalence of the placed netlist with the RTL;
- scan stitching by location, routing to GDS and a whole sign-off run of the
  frozen RTL's routed database that ended SIGNOFF PASS (run 011), with the
  scan shift simulation through every chain and the four-state check of the
  control outputs after reset.

Open (each stands in `signoff/pending` with its figure):

- port registers arrive up to 45.8 ps from the mean clock arrival at the slow
  corner in run 011, against the plan's 30 ps, on bank write-data registers
  behind the two delay buffers that keep the SRAM clock ahead;
- stepping B (ECO A and ECO B) has not been started.

Known weaknesses:

- the conflict loop's placed slack moves by 50 to 150 ps between placements of
  nearly equal netlists (runs 006, 008 and 009), and the loop misses the
  plan's 800 ps by about 200 ps;
- the ring crossing relies on the ring reset lasting longer than two core
  cycles, and on the power-on order of the two resets (specification,
  section 6); the crossing models in `model/murphi/` show both conditions.

## Test

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the testbench, coverage and the mutants through the sign-off command, the unit
tests, the flow through detailed placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, the early sign-off run and the floorplan and scan check), and
the equivalence check of the placed netlist against the RTL. `make model`
runs the Murphi models (about five minutes, outside CI).

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges
every result, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator,
Yosys and OpenROAD-flow-scripts on the ASAP7 platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the SRAM and the clock gate cell, for simulation |
| `model/` | the reference model, and the Murphi models of the crossing and the chaining rules |
| `tb/` | the top-level testbench |
| `tests/` | the testbench runner and the unit tests |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, macros, power grid, scan and clock tree hooks, and the flow settings |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | the layout and floorplan checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface description, floorplan sizes, verification and review table |
| `runs/` | the table of runs and a record of each run that decided something |
