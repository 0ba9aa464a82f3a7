#!/bin/bash
# ----------------------------------------------------------------------------
# rtl_invariants.sh
# Induction proof of bound assertions on one RTL version
# ----------------------------------------------------------------------------
#
# Usage: scripts/rtl_invariants.sh VERSION ASSERTIONS [TOP]
# VERSION names an RTL version as for scripts/rtl_equivalence.sh, and
# ASSERTIONS is a SystemVerilog file that binds its assertions into TOP.
# Settings from the environment, with their defaults:
#   CLOCK=clk RESET=rst_n RESET_ACTIVE=low OUT=build/rtl_invariants
#   TIME_LIMIT=600 (seconds) DEPTH=6 (steps of the induction)
#   PATCH=file  applied with -p2 to a flat copy of VERSION
# Prints "PASS ..." and exits 0 only when every assertion is proved by
# induction. A counterexample, a failed induction step, a time-out or a
# tool error exits non-zero.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
version=${1:?VERSION names the RTL version}
assertions=$(realpath "${2:?ASSERTIONS names the file of assertions}")
top=${3:-vrf_scheduler}
clock=${CLOCK:-clk}
reset=${RESET:-rst_n}
reset_active=${RESET_ACTIVE:-low}
time_limit=${TIME_LIMIT:-600}
depth=${DEPTH:-6}
out=${OUT:-$root/build/rtl_invariants}
cd "$root"
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "FAIL $*"
  exit 1
}

source "$root/scripts/rtl_sources.sh"

collect "$version" design
label="$version"
if [ -n "${PATCH:-}" ]; then
  patch_copy design "$PATCH"
  label="$version with $PATCH"
fi

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Start values come from one simulated reset clock, as in the equivalence
# proof, so that both proofs start from the same state. The reset stays a
# free input afterwards.
if [ "$reset_active" = low ]; then
  reset_option="-resetn $reset"
else
  reset_option="-reset $reset"
fi
yosys -q -l "$out/design.log" -p "
  read_slang $(tr '\n' ' ' < "$out/design.files") $assertions --top $top
  hierarchy -top $top
  proc
  flatten
  chformal -lower
  opt -fast
  opt_dff
  opt_clean
  select -assert-none t:\$dlatch* t:\$adff* t:\$aldff* t:\$dffsr* t:\$sr t:\$mem*
  select -assert-min 1 t:\$assert
  tee -q -o $out/design.asserts select -count t:\$assert
  sim -clock $clock $reset_option -rstlen 1 -n 1 -w $top
  write_rtlil $out/design.il
" > /dev/null 2>&1 || fail "elaboration, see $out/design.log"
asserts=$(grep -oE '[0-9]+' "$out/design.asserts" | tail -1)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cat > "$out/invariants.sby" << SBY
[options]
mode prove
depth $depth
timeout $time_limit

[engines]
smtbmc yices

[script]
read_rtlil design.il
prep -top $top

[files]
$out/design.il
SBY

start=$(date +%s)
rm -rf "$out/invariants"
timeout $((time_limit + 120)) sby -f "$out/invariants.sby" > "$out/proof.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

# The induction runs from the last step back, so a proof at step S holds
# for assertions assumed over DEPTH - S steps.
step=$({ grep -oE 'Trying induction in step [0-9]+' "$out/proof.log" || true; } | tail -1 | grep -oE '[0-9]+$' || true)
length=$(( depth - ${step:-$depth} ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if grep -q 'DONE (PASS' "$out/proof.log" && grep -q 'successful proof by k-induction' "$out/proof.log"; then
  echo "PASS $asserts assertions of $(basename "$assertions") hold on $top of $label (k-induction of length $length, ${seconds} s)"
  exit 0
fi
grep -E 'failed assertion|summary: engine' "$out/proof.log" | sed 's/^SBY [0-9:]* //' || true
if grep -qE 'returned FAIL for basecase|DONE \(FAIL' "$out/proof.log"; then
  echo "FAIL counterexample, an assertion of $(basename "$assertions") fails on $top of $label (${seconds} s, $out/invariants)"
  exit 1
fi
fail "induction undecided after ${seconds} s at depth $depth, see $out/proof.log"
