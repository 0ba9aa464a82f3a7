# ----------------------------------------------------------------------------
# vrf_lane.limits.toml
# Sign-off limits of the vector register file lane slice
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling, twice the planned 50,000 cells as placed

[limits]
ir_drop_pct = 3         # static drop on each supply rail

[power]
macro_mw.fakeram7_128x64 = 3.0     # SRAM power, estimate

[routing]
top_layer = "M7"        # signals use M1 to M7

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176           # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]  # hold, setup

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0            # register ring, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0            # scan shift
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Port budgets by edge and mode
# ----------------------------------------------------------------------------

# North, operand reads and write-backs
[[timing.port]]
name      = ["op_*", "wb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# East, load write and store-data read
[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# West, sequencer commands
[[timing.port]]
name      = ["seq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# South, register ring, 40% of the ring period outside the block
[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# Ports on no interface (clocks, resets, scan) take the tightest functional budget
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan shift from the tester at the south edge, as the ring
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained workload, 14 streams in distinct slots
[[goal]]
figure = "bench_accesses_per_cycle"
min    = 14

# Outline at 45% utilization, fixed at RTL freeze (core 216.918 x 138.240 um)
[[goal]]
figure = "die_area_um2"
max    = 31540
