#!/bin/sh
# ----------------------------------------------------------------------------
# run_xcheck.sh
# Four-state check of control outputs after reset
# ----------------------------------------------------------------------------
#
# SIM names the four-state simulator's command for a list of files and a top
# module (see tools/). An optional argument names a folder that stands in for
# rtl/, so that a changed copy of the RTL can be checked.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl_dir=${1:-rtl}
out=${OUT:-$root/build/xcheck}
mkdir -p "$out"

if [ -z "$SIM" ]; then
  echo "XCHECK FAIL: SIM names no simulator"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl_dir/|g")

$SIM $files sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv tests/xcheck/vrf_lane_xcheck_tb.sv \
  --top vrf_lane_xcheck_tb > "$out/xcheck.log" 2>&1 || true
grep -E "^ERROR|^XCHECK" "$out/xcheck.log" | head -20
tail -n 5 "$out/xcheck.log" | grep -q "^XCHECK PASS"
