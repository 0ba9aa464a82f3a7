#!/bin/bash
# ----------------------------------------------------------------------------
# run_lockstep.sh
# Lockstep simulation of the frozen and current scheduler
# ----------------------------------------------------------------------------

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

out=${OUT:-$root/build/lockstep}
mkdir -p "$out"
out=$(realpath "$out")
cycles=${CYCLES:-200000}
[ "$cycles" -gt 0 ] || fail "CYCLES must be above 0"

# ----------------------------------------------------------------------------
# Frozen scheduler from the history
# ----------------------------------------------------------------------------

# A shallow clone must fetch the frozen commit first.
frozen=75e5c47
files="vrf_pkg.sv vrf_sched_pkg.sv vrf_sched_pick.sv vrf_sched_queue.sv vrf_sched_age.sv
       vrf_sched_grant.sv vrf_sched_depend.sv vrf_scheduler.sv"
git rev-parse --verify -q "$frozen^{commit}" > /dev/null || fail "commit $frozen is not in this clone"
rm -rf "$out/frozen"
mkdir -p "$out/frozen"
for file in $files; do
  git show "$frozen:rtl/$file" > "$out/frozen/$file" || fail "no rtl/$file at $frozen"
done

# The grant unit changed after the freeze only in the ready term of a group
# that takes a bypass, which the testbench checks, so the frozen copy takes
# the current grant unit and the run compares the rest of the scheduler.
cp rtl/vrf_sched_grant.sv "$out/frozen/vrf_sched_grant.sv"

# Every module and package of the copy takes the prefix frozen_, so that
# both versions elaborate in one testbench.
names=$(sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(printf "$out/frozen/%s " $files) | sort -u)
[ -n "$names" ] || fail "no module or package found in the frozen copy"
pattern=$(echo $names | tr ' ' '|')
sed -i -E "s/\\b($pattern)\\b/frozen_\\1/g" "$out"/frozen/*.sv
if grep -nwE "$pattern" "$out"/frozen/*.sv; then
  fail "a frozen name kept no prefix"
fi
grep -q "^module frozen_vrf_scheduler" "$out/frozen/vrf_scheduler.sv" || fail "no frozen_vrf_scheduler"

# ----------------------------------------------------------------------------
# Current scheduler, patched in a copy for the bad input
# ----------------------------------------------------------------------------

# BAD=1 applies the ECO A release rule, which the run must find as a
# difference. PATCH names another patch for rtl/, applied with -p1.
bad=${BAD:-0}
patch_file=${PATCH:-}
if [ "$bad" = 1 ] && [ -z "$patch_file" ]; then
  patch_file=eco/eco_a.patch
fi
current=$root/rtl
variant=good
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  variant=bad
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/rtl"
  patch -s -p1 -d "$out/patched" < "$(realpath "$patch_file")" || fail "$patch_file does not apply"
  current=$out/patched/rtl
fi
current_files=""
for file in vrf_pkg.sv vrf_sched_pkg.sv vrf_sched_pick.sv vrf_sched_queue.sv vrf_sched_age.sv vrf_sched_grant.sv \
            vrf_sched_load_release.sv vrf_sched_depend.sv vrf_scheduler.sv; do
  current_files="$current_files $current/$file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Registers start from random values, drawn apart in each copy, so an
# output that depends on a register without reset shows as a difference.
threads=${THREADS:-3}
build=$out/verilator_$variant
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --build-jobs "$threads" --top-module lockstep_tb -Mdir "$build" \
  $(printf "$out/frozen/%s " $files) $current_files tests/lockstep/lockstep_tb.sv \
  > "$out/build_$variant.log" 2>&1 || { tail -n 20 "$out/build_$variant.log"; fail "build, see $out/build_$variant.log"; }
[ -x "$build/Vlockstep_tb" ] || fail "no simulator binary in $build"
echo "build: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

run() {
  local seed=$1
  local log=$out/${variant}_seed_$seed.log
  local status=0
  "$build/Vlockstep_tb" +seed=$seed +cycles=$cycles +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 \
    || status=$?
  echo "$status" > "$log.status"
}

if [ "$variant" = bad ]; then
  seed=${SEEDS:-1}
  seed=${seed%% *}
  start=$(date +%s)
  run "$seed"
  log=$out/bad_seed_$seed.log
  if grep -q "^LOCKSTEP FAIL seed $seed cycle" "$log"; then
    grep -A 20 "^LOCKSTEP FAIL" "$log" | grep -E "^(LOCKSTEP FAIL|  same cycle)"
    echo "BAD INPUT FOUND: $patch_file differs from the frozen scheduler ($(( $(date +%s) - start )) s)"
    exit 0
  fi
  tail -n 5 "$log"
  fail "$patch_file gave no difference in $cycles cycles of seed $seed"
fi

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

# Seeds run side by side, at most one per thread.
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
start=$(date +%s)
running=0
for seed in $seeds; do
  run "$seed" &
  running=$((running + 1))
  if [ "$running" -ge "$threads" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

failed=0
for seed in $seeds; do
  log=$out/good_seed_$seed.log
  status=$(cat "$log.status" 2> /dev/null || echo missing)
  line=$(grep "^LOCKSTEP PASS seed $seed:" "$log" || true)
  compared=$(echo "$line" | sed -nE 's/.*: ([0-9]+) cycles.*/\1/p')
  if [ "$status" = 0 ] && [ -n "$line" ] && [ "${compared:-0}" -gt 0 ]; then
    echo "$line"
  else
    grep -E "^(LOCKSTEP FAIL|  same cycle)|Error" "$log" || tail -n 5 "$log"
    echo "LOCKSTEP FAIL seed $seed (exit status $status, $log)"
    failed=1
  fi
done
echo "seeds: $(( $(date +%s) - start )) s"
[ "$failed" = 0 ] || exit 1
echo "PASS lockstep of the current scheduler against $frozen: seeds $seeds, $cycles cycles each"
