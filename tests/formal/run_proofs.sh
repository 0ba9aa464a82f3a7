#!/bin/bash
# ----------------------------------------------------------------------------
# run_proofs.sh
# Bad inputs, then invariant and equivalence proofs
# ----------------------------------------------------------------------------
#
# Usage: tests/formal/run_proofs.sh [bad|prove|all]
# Every bad input must fail, and every proof must pass. The frozen commit
# must be in the clone, and the ECO copies of the RTL are made under OUT.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mode=${1:-all}
out=${OUT:-$root/build/proofs}
mkdir -p "$out"
out=$(realpath "$out")
frozen=git:75e5c47
status=0
summary=$out/summary.txt
: > "$summary"

# ----------------------------------------------------------------------------
# RTL of ECO A and of stepping B
# ----------------------------------------------------------------------------

rm -rf "$out/eco_a" "$out/eco_b"
mkdir -p "$out/eco_a" "$out/eco_b"
cp -r rtl "$out/eco_a/"
patch -s -d "$out/eco_a" -p1 < eco/eco_a.patch || { echo "FAIL eco/eco_a.patch does not apply"; exit 1; }
cp -r "$out/eco_a/rtl" "$out/eco_b/"
patch -s -d "$out/eco_b" -p1 < eco/eco_b.patch || { echo "FAIL eco/eco_b.patch does not apply"; exit 1; }
eco_a=$out/eco_a/rtl
eco_b=$out/eco_b/rtl

# ----------------------------------------------------------------------------
# Frozen RTL with the current grant unit
# ----------------------------------------------------------------------------

# The grant unit changed after the freeze only where a group that takes a
# bypass becomes ready, which the testbench checks. The miters compare the
# base with the frozen RTL under the current grant unit, so that they prove
# the rest of the scheduler unchanged.
frozen_commit=${frozen#git:}
frozen_grant=$out/frozen_grant
rm -rf "$frozen_grant"
mkdir -p "$frozen_grant/rtl"
git rev-parse --verify -q "$frozen_commit^{commit}" > /dev/null || { echo "FAIL commit $frozen_commit is not in this clone"; exit 1; }
for file in $(git show "$frozen_commit:design.json" | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'); do
  git show "$frozen_commit:$file" > "$frozen_grant/$file" || { echo "FAIL no $file at $frozen_commit"; exit 1; }
  echo "$frozen_grant/$file" >> "$frozen_grant/files.txt"
done
cp rtl/vrf_sched_grant.sv "$frozen_grant/rtl/vrf_sched_grant.sv"
frozen_grant=$frozen_grant/files.txt

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run: name, expected verdict (pass or fail), then the command and its
# arguments, with settings in the environment of the call.
run() {
  local name=$1
  local expect=$2
  shift 2
  local start
  local verdict
  local seconds
  start=$(date +%s)
  OUT=$out/$name "$@" > "$out/$name.log" 2>&1
  local code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict="FAIL no verdict (exit $code)"
  if [ "$expect" = pass ] && [ $code -eq 0 ] && [[ "$verdict" == PASS* ]]; then
    result=ok
  elif [ "$expect" = fail ] && [ $code -ne 0 ] && [[ "$verdict" == "FAIL counterexample"* ]]; then
    result=ok
  else
    result=WRONG
  fi
  printf '%-6s %-20s %-5s %5d s  %s\n' "$result" "$name" "$expect" "$seconds" "$verdict" | tee -a "$summary"
}

# Two runs side by side, since each takes at most two threads (the base
# case and the step of an induction).
jobs_max=${JOBS:-2}
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
}

invariants=scripts/rtl_invariants.sh
equivalence=scripts/rtl_equivalence.sh
release=tests/formal/vrf_load_release_invariants.sv
group=tests/formal/vrf_load_group_invariants.sv
operand=tests/formal/vrf_operand_load_invariants.sv
order=tests/formal/vrf_load_order_invariants.sv
cases=tests/cases

# The bounded search gets five minutes on a bad input, which reaches the
# third cycle after reset with two runs side by side, and half a minute
# before a proof.
bad_search=300
proof_search=30

# Bad inputs
if [ "$mode" = bad ] || [ "$mode" = all ]; then
  TIME_LIMIT=300 PATCH=$cases/proof_release_bound.patch \
    run bad_release_bound fail $invariants . $release &
  throttle
  TIME_LIMIT=300 PATCH=$cases/proof_release_before.patch \
    run bad_release_before fail $invariants . $release &
  throttle
  TIME_LIMIT=300 PATCH=$cases/proof_group_before.patch \
    run bad_group_before fail $invariants $frozen $group &
  throttle
  TIME_LIMIT=300 BMC_TIME=$bad_search PATCH=$cases/proof_release_start.patch \
    GOLDEN_ASSERTIONS=$group REVISED_ASSERTIONS=$release \
    run bad_frozen_miter fail $equivalence $frozen_grant . &
  throttle
  TIME_LIMIT=300 PATCH=$cases/proof_operand_enable.patch \
    run bad_operand_load fail $invariants "$eco_b" $operand &
  throttle
  TIME_LIMIT=300 BMC_TIME=$bad_search PATCH=$cases/proof_operand_grant.patch \
    GOLDEN_ASSERTIONS=$operand REVISED_ASSERTIONS=$operand \
    run bad_operand_miter fail $equivalence "$eco_b" "$eco_b" &
  throttle
  TIME_LIMIT=300 PATCH=$cases/proof_load_started.patch \
    run bad_load_order fail $invariants "$eco_a" $order &
  throttle
  TIME_LIMIT=300 BMC_TIME=$bad_search PATCH=$cases/proof_followed_bypass.patch \
    GOLDEN_ASSERTIONS=$order REVISED_ASSERTIONS=$order \
    run bad_followed_miter fail $equivalence "$eco_a" "$eco_a" &
  wait
fi

# Proofs. Each equivalence proof proves the invariants of both copies again
# before it assumes them.
if [ "$mode" = prove ] || [ "$mode" = all ]; then
  TIME_LIMIT=300 run release_invariants pass $invariants . $release &
  throttle
  TIME_LIMIT=300 run group_invariants pass $invariants $frozen $group &
  throttle
  TIME_LIMIT=600 BMC_TIME=$proof_search GOLDEN_ASSERTIONS=$group REVISED_ASSERTIONS=$release \
    run frozen_miter pass $equivalence $frozen_grant . &
  throttle
  TIME_LIMIT=300 run operand_invariants pass $invariants "$eco_b" $operand &
  throttle
  TIME_LIMIT=600 BMC_TIME=$proof_search PATCH=$cases/mutant_operand_reset.patch \
    GOLDEN_ASSERTIONS=$operand REVISED_ASSERTIONS=$operand \
    run operand_miter pass $equivalence "$eco_b" "$eco_b" &
  throttle
  TIME_LIMIT=300 run order_invariants pass $invariants "$eco_a" $order &
  throttle
  TIME_LIMIT=600 BMC_TIME=$proof_search PATCH=$cases/mutant_followed_load.patch \
    GOLDEN_ASSERTIONS=$order REVISED_ASSERTIONS=$order \
    run followed_miter pass $equivalence "$eco_a" "$eco_a" &
  throttle
  TIME_LIMIT=600 BMC_TIME=$proof_search PATCH=$cases/mutant_followed_load_r2.patch \
    GOLDEN_ASSERTIONS=$order REVISED_ASSERTIONS=$order \
    run followed_miter_r2 pass $equivalence "$eco_a" "$eco_a" &
  throttle
  TIME_LIMIT=600 BMC_TIME=$proof_search PATCH=$cases/mutant_recorded_by_write.patch \
    GOLDEN_ASSERTIONS=$order REVISED_ASSERTIONS=$order \
    run recorded_miter pass $equivalence "$eco_a" "$eco_a" &
  wait
fi

echo
grep -q '^WRONG' "$summary" && status=1
if [ $status -eq 0 ]; then
  echo "PROOFS PASS ($(grep -c . "$summary") runs, $summary)"
else
  echo "PROOFS FAIL ($(grep -c '^WRONG' "$summary") of $(grep -c . "$summary") runs, $summary)"
fi
exit $status
