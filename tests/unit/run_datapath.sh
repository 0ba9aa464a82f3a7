#!/bin/sh
# ----------------------------------------------------------------------------
# run_datapath.sh
# Lint of the lane and unit tests of its datapath units
# ----------------------------------------------------------------------------
#
# The simulator runs need SIM set to the simulator's command for a list of
# files and a top module (see tools/). Without it only Verilator runs.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/datapath/unit}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))')
models="sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_128x64.sv"
vopts="--binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style"

cd "$root"
mkdir -p "$out"

# lint of the whole lane at every accepted depth
for depth in 3 4 5 6; do
  verilator --lint-only -Wall --top-module vrf_lane -GSKEW_DEPTH=$depth \
    tests/unit/vrf_scheduler.vlt tests/unit/vrf_lane.vlt $models $rtl
done

# unit tests
check() {
  tail -n 5 "$1" | grep -q "^TEST PASS" || { echo "FAIL $1"; exit 1; }
  grep "^TEST" "$1" | sed "s|^|$(basename "$1" .log): |"
}

for depth in 3 4 5 6; do
  verilator $vopts --top-module skew_buffer_tb -GSKEW_DEPTH=$depth -Mdir "$out/skew_$depth" \
    sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_clock_gate.sv rtl/vrf_skew_buffer.sv tests/unit/skew_buffer_tb.sv > "$out/skew_$depth.build"
  "$out/skew_$depth/Vskew_buffer_tb" > "$out/skew_$depth.log"
  check "$out/skew_$depth.log"
done

verilator $vopts --top-module write_port_tb -Mdir "$out/write_port" \
  sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_clock_gate.sv rtl/vrf_write_port.sv tests/unit/write_port_tb.sv > "$out/write_port.build"
"$out/write_port/Vwrite_port_tb" > "$out/write_port.log"
check "$out/write_port.log"

verilator $vopts --top-module bank_path_tb -Mdir "$out/bank_path" \
  $models rtl/vrf_clock_gate.sv rtl/vrf_bank.sv rtl/vrf_write_xbar.sv rtl/vrf_read_xbar.sv \
  tests/unit/bank_path_tb.sv > "$out/bank_path.build"
"$out/bank_path/Vbank_path_tb" > "$out/bank_path.log"
check "$out/bank_path.log"

verilator $vopts --top-module ring_node_tb -Mdir "$out/ring_node" \
  sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sync.sv rtl/vrf_reset_sync.sv \
  rtl/vrf_ring_node.sv rtl/vrf_csr.sv tests/unit/ring_node_tb.sv > "$out/ring_node.build"
for half in 0.588 2.0 11.7; do
  "$out/ring_node/Vring_node_tb" +core_half_ns=$half > "$out/ring_node_$half.log"
  check "$out/ring_node_$half.log"
done

# simulator
if [ -n "$SIM" ]; then
  $SIM sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_clock_gate.sv rtl/vrf_skew_buffer.sv tests/unit/skew_buffer_tb.sv \
    --top skew_buffer_tb > "$out/sim_skew.log"
  check "$out/sim_skew.log"
  $SIM sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_clock_gate.sv rtl/vrf_write_port.sv tests/unit/write_port_tb.sv \
    --top write_port_tb > "$out/sim_write_port.log"
  check "$out/sim_write_port.log"
  $SIM $models rtl/vrf_clock_gate.sv rtl/vrf_bank.sv rtl/vrf_write_xbar.sv rtl/vrf_read_xbar.sv \
    tests/unit/bank_path_tb.sv --top bank_path_tb > "$out/sim_bank_path.log"
  check "$out/sim_bank_path.log"
  $SIM sim/ICGx1_ASAP7_75t_R.sv rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_sync.sv rtl/vrf_reset_sync.sv \
    rtl/vrf_ring_node.sv rtl/vrf_csr.sv tests/unit/ring_node_tb.sv --top ring_node_tb > "$out/sim_ring_node.log"
  check "$out/sim_ring_node.log"
fi
