#!/bin/bash
# ----------------------------------------------------------------------------
# find_net.sh
# Layout net that carries an RTL signal
# ----------------------------------------------------------------------------
#
# Usage: eco/find_net.sh RTL_SIGNAL INSTANCE_PREFIX NETLIST DEF OUT_DIR
# Example: eco/find_net.sh vrf_lane_tb.dut.u_scheduler.u_load_release.restart \
#   u_scheduler.u_load_release. build/flow/results/asap7/vrf_lane/b/6_final.v \
#   build/flow/results/asap7/vrf_lane/b/6_final.def build/find_net/restart
# DESIGN (default eco/design_b.json) names the RTL, TESTS the runs, separated
# by semicolons. Prints "match NET true|inverse CYCLES ONES" for each net that
# equals the signal in every cycle, and exits 1 if there is none.

set -eu
if [ $# -ne 5 ]; then
  echo "usage: $0 RTL_SIGNAL INSTANCE_PREFIX NETLIST DEF OUT_DIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
signal=$1
prefix=$2
netlist=$(realpath "$3")
def=$(realpath "$4")
mkdir -p "$5"
out=$(realpath "$5")
design_file=${DESIGN:-eco/design_b.json}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
IFS=';' read -r -a tests <<< "${TESTS:-+test=load_chain;+test=back_to_back}"
period_ns=1.176
cd "$root"
start=$(date +%s)

# Sources and bench defines
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
mapfile -t defines < <(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print("".join("+define+%s\n" % d for d in bench.get("defines", [])), end="")' "$design_file")
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "$file is missing: run make eco-rtl"; exit 2; }
done
bench=(model/vrf_lane_model.sv tb/vrf_lane_if.sv tb/vrf_lane_bench.sv tb/vrf_lane_tb.sv)
models=(sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv)

# Candidate nets from the layout
PLATFORM_DIR=$platform DEF=$def PREFIX=$prefix CANDIDATES=$out/candidates.txt \
  openroad -no_init -exit eco/find_net_cone.tcl > "$out/cone.log" 2>&1 || {
  tail -5 "$out/cone.log"
  exit 2
}
tail -1 "$out/cone.log"
python3 eco/find_net.py probe "$signal" "$out/candidates.txt" "$netlist" \
  "$out/rtl_probe.sv" "$out/gate_probe.sv"

# Cell models from the slow corner Liberty
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1

# RTL and netlist builds
# The two builds share the machine, four threads each.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module find_net_top -Mdir "$out/rtl" -o find_net_rtl "${defines[@]}" \
  "${design[@]}" "${models[@]}" "${bench[@]}" "$out/rtl_probe.sv" \
  > "$out/rtl_build.log" 2>&1 &
rtl_build=$!
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module find_net_top -Mdir "$out/gates" -o find_net_gates "${defines[@]}" \
  "$out/cells.v" "${models[@]}" "$netlist" "${bench[@]}" "$out/gate_probe.sv" \
  > "$out/gate_build.log" 2>&1 &
gate_build=$!
wait $rtl_build || { tail -20 "$out/rtl_build.log"; exit 2; }
wait $gate_build || { tail -20 "$out/gate_build.log"; exit 2; }

# Traces of each test
traces=()
for plusargs in "${tests[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  for view in rtl gates; do
    # shellcheck disable=SC2086
    "$out/$view/find_net_$view" $plusargs +period_ns=$period_ns +trace="$out/$name.$view.txt" \
      > "$out/$name.$view.log" 2>&1
    if [ "$(grep -v '^- ' "$out/$name.$view.log" | tail -1)" != "BENCH PASS" ]; then
      echo "$plusargs fails on the $view view, see $out/$name.$view.log"
      exit 2
    fi
  done
  traces+=("$out/$name.rtl.txt" "$out/$name.gates.txt")
done

# Comparison
status=0
python3 eco/find_net.py compare "$out/candidates.txt" "${traces[@]}" || status=$?
echo "$(($(date +%s) - start)) s"
exit $status
