#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------
#
# Usage: NETLIST=final.v CHAINS=scan_chains.txt scripts/scan_shift.sh
# CHAINS is the list that the stitching writes, one flop a line as
# "chain domain position name". Exits 1 unless every chain passes.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${NETLIST:?NETLIST names the netlist}")
chains=$(realpath "${CHAINS:?CHAINS names the chain list}")
out=${OUT:-$root/build/scan_shift}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cd "$root"
mkdir -p "$out"

# Cell models from the slow corner Liberty. The clock gate has no function
# there, so its own model comes from sim/.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# Every scan flop of the netlist must be on the list.
listed=$(wc -l < "$chains")
scan_flops=$(grep -cE '^ *SDFH' "$netlist" || true)
if [ "$listed" -ne "$scan_flops" ]; then
  echo "FAIL $listed flops on the chain list, $scan_flops scan flops in the netlist"
  exit 1
fi
lengths=$(awk '{ count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$chains")

# The bench takes as many chains as the netlist has scan inputs, and each of
# them must be on the list.
ports=$(sed -nE 's/^ *input \[([0-9]+):0\] scan_in;/\1/p' "$netlist")
ports=$((ports + 1))
listed_chains=$(awk '{ print $1 }' "$chains" | sort -un | wc -l)
if [ "$listed_chains" -ne "$ports" ]; then
  echo "FAIL $listed_chains chains on the chain list, $ports scan inputs in the netlist"
  exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module scan_shift_tb -GCHAINS="$ports" -Mdir "$out/obj" -o scan_shift_tb \
  "$out/cells.v" sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv "$netlist" scripts/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# shellcheck disable=SC2086
"$out/obj/scan_shift_tb" $lengths | tee "$out/run.log"
grep -qE "^$ports passed, 0 failed\$" "$out/run.log"
