#!/bin/sh
# ----------------------------------------------------------------------------
# run_scheduler.sh
# Lint and unit test of the slot scheduler
# ----------------------------------------------------------------------------
#
# The simulator run needs SIM set to the simulator's command for a file list
# and a top module (see tools/). Without it only Verilator runs.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sched/unit}
files="rtl/vrf_pkg.sv rtl/vrf_sched_pkg.sv rtl/vrf_sched_pick.sv rtl/vrf_sched_queue.sv rtl/vrf_sched_age.sv
       rtl/vrf_sched_grant.sv rtl/vrf_sched_load_release.sv rtl/vrf_sched_depend.sv rtl/vrf_scheduler.sv"

cd "$root"
mkdir -p "$out"

# lint
verilator --lint-only -Wall --top-module vrf_scheduler tests/unit/vrf_scheduler.vlt $files

# directed tests, then the random run with three seeds
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module vrf_scheduler_tb \
  -Mdir "$out/verilator" $files tests/unit/vrf_scheduler_tb.sv > "$out/build.log"
for seed in 1 2 3; do
  "$out/verilator/Vvrf_scheduler_tb" +random +verilator+seed+$seed | tee "$out/run_$seed.log" | grep -E "^test|BENCH"
  tail -n 20 "$out/run_$seed.log" | grep -q "^BENCH PASS"
done

# simulator
if [ -n "$SIM" ]; then
  $SIM $files tests/unit/vrf_scheduler_tb.sv --top vrf_scheduler_tb +random | tee "$out/sim.log" | grep -E "^test|BENCH"
  grep -q "^BENCH PASS" "$out/sim.log"
fi
