#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh
# Build the testbench and run every test
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench/verilator}
design_file=${DESIGN:-design.json}
jobs=${JOBS:-8}
period_ns=1.176

# Sources, bench defines and runs of the design file, with the simulation
# models of the macros
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")
mapfile -t defines < <(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print("".join("+define+%s\n" % d for d in bench.get("defines", [])), end="")' "$design_file")
bench=(model/vrf_lane_model.sv tb/vrf_lane_if.sv tb/vrf_lane_bench.sv tb/vrf_lane_tb.sv)
models=(sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv)

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module vrf_lane_tb -Mdir "$build" -o vrf_lane_tb "${defines[@]}" \
  "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

failed=0
total=0
for plusargs in "${runs[@]}"; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/vrf_lane_tb" $plusargs +period_ns=$period_ns > "$build/run.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # the simulator's own summary lines start with "- "
  last=$(grep -v '^- ' "$build/run.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$build/run.log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 5 "ERROR" "$build/run.log"
  fi
  printf "%-28s %-4s %6.2f s  %s\n" "$plusargs" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$build/run.log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
done
printf "total %.2f s, %d of %d runs failed\n" "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
