#!/bin/bash
# ----------------------------------------------------------------------------
# rtl_equivalence.sh
# Sequential equivalence of two RTL versions from reset
# ----------------------------------------------------------------------------
#
# Usage: scripts/rtl_equivalence.sh GOLDEN REVISED [TOP]
# GOLDEN and REVISED each name one RTL version, as one of:
#   git:REV     the files of design.json at commit REV, from the history
#   a folder    the files of design.json, under the folder or in it
#   a file      a list of sources, one a line
# Settings from the environment, with their defaults:
#   CLOCK=clk RESET=rst_n RESET_ACTIVE=low OUT=build/rtl_equivalence
#   TIME_LIMIT=1200 (seconds for the proof engine) BMC_DEPTH=30
#   BMC_TIME=300 (seconds for the bounded search)
#   PATCH=file  applied with -p2 to a flat copy of REVISED
#   GOLDEN_ASSERTIONS=file REVISED_ASSERTIONS=file  invariants of each copy,
#               proved first by scripts/rtl_invariants.sh and then assumed
#   INVARIANT_TIME_LIMIT=600 (seconds for each proof of invariants)
# Prints "PASS ..." and exits 0 only on a proof. Any counterexample, an
# undecided proof, a time-out or a tool error exits non-zero.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
golden=${1:?GOLDEN names the reference version}
revised=${2:?REVISED names the version to prove}
top=${3:-vrf_scheduler}
clock=${CLOCK:-clk}
reset=${RESET:-rst_n}
reset_active=${RESET_ACTIVE:-low}
time_limit=${TIME_LIMIT:-1200}
out=${OUT:-$root/build/rtl_equivalence}
cd "$root"
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources of each version
# ----------------------------------------------------------------------------

source "$root/scripts/rtl_sources.sh"

collect "$golden" golden
collect "$revised" revised
label=$revised

if [ -n "${PATCH:-}" ]; then
  patch_copy revised "$PATCH"
  label="$revised with $PATCH"
fi

# ----------------------------------------------------------------------------
# Invariants of each copy
# ----------------------------------------------------------------------------

# An invariant of one copy may only be assumed in the miter because it was
# proved on that same copy, from the same start state, just before. Each is
# proved here on the sources that the miter reads, the patch included.
golden_assertions=${GOLDEN_ASSERTIONS:-}
revised_assertions=${REVISED_ASSERTIONS:-}
for name in golden revised; do
  if [ $name = golden ]; then
    assertions=$golden_assertions
  else
    assertions=$revised_assertions
  fi
  [ -n "$assertions" ] || continue
  [ -f "$assertions" ] || fail "$assertions is missing"
  OUT=$out/$name.invariants CLOCK=$clock RESET=$reset RESET_ACTIVE=$reset_active PATCH= \
    TIME_LIMIT=${INVARIANT_TIME_LIMIT:-600} "$root/scripts/rtl_invariants.sh" "$out/$name.files" "$assertions" "$top" \
    | tee "$out/$name.invariants.log" || fail "invariants of $name not proved, so none is assumed"
done

# ----------------------------------------------------------------------------
# Elaboration of each version
# ----------------------------------------------------------------------------

# Each version is flattened apart from the other, because both use the same
# module names. Every register must be clocked by the clock port on its
# rising edge, since the proof counts one step for each clock edge.
#
# One simulated clock with the reset asserted and every other input unknown
# gives each register its start value. A register with a synchronous reset
# starts at its reset value, which it holds after one reset clock from any
# state. A register that the reset does not set keeps an unknown start value
# and starts free, chosen apart in each copy, which is sound but can give a
# false difference, so those registers are listed in the log.
for name in golden revised; do
  if [ $name = golden ]; then
    assertions=$golden_assertions
  else
    assertions=$revised_assertions
  fi
  formal="chformal -remove"
  if [ -n "$assertions" ]; then
    formal="chformal -lower; chformal -assert2assume"
    assertions=$(realpath "$assertions")
  fi
  if [ "$reset_active" = low ]; then
    reset_option="-resetn $reset"
  else
    reset_option="-reset $reset"
  fi
  yosys -q -l "$out/$name.log" -p "
    read_slang $(tr '\n' ' ' < "$out/$name.files") $assertions --top $top
    hierarchy -top $top
    proc
    flatten
    $formal
    opt -fast
    opt_dff
    opt_clean
    select -assert-none t:\$dlatch* t:\$adff* t:\$aldff* t:\$dffsr* t:\$sr t:\$mem*
    tee -q -o $out/$name.flops select -count t:\$*dff*
    tee -q -o $out/$name.clocked select -count w:$clock %co:+[CLK] t:\$*dff* %i
    select -assert-none t:\$*dff* r:CLK_POLARITY=0 %i
    sim -clock $clock $reset_option -rstlen 1 -n 1 -w $top
    rename $top $name
    write_rtlil $out/$name.il
  " > /dev/null 2>&1 || fail "elaboration of $name, see $out/$name.log"
  flops=$(grep -oE '[0-9]+' "$out/$name.flops" | tail -1)
  clocked=$(grep -oE '[0-9]+' "$out/$name.clocked" | tail -1)
  [ "$flops" = "$clocked" ] || fail "$name has $flops registers, $clocked of them on $clock"
done

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Both copies share every input, the reset included, which stays free after
# the start, so a later reset is covered too. Outputs are compared from the
# start state on, which is the first cycle after the reset.
yosys -q -l "$out/miter.log" -p "
  read_rtlil $out/golden.il
  read_rtlil $out/revised.il
  miter -equiv -flatten golden revised miter
  hierarchy -top miter
  select -assert-none t:\$anyconst t:\$allconst t:\$anyseq
  techmap
  opt -fast
  dffunmap
  abc -g AND
  opt_clean
  tee -q -o $out/miter.stat stat
  write_aiger -zinit -map $out/miter.aim $out/miter.aig
" > /dev/null 2>&1 || fail "miter, see $out/miter.log"
read -r _ _ inputs registers _ < <(head -1 "$out/miter.aig")
free=$({ grep -E '^init' "$out/miter.aim" || true; } | tee "$out/free_registers.txt" | wc -l)
echo "miter: $inputs input bits, $registers register bits, $free of them without a start value"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Assumed invariants reach the proof as constraints of the AIGER file, and
# fold turns them into the property (a difference counts only while every
# invariant has held), so each engine below sees them. A bounded search
# runs first, because it finds a short difference far sooner than the
# proof does. Signal correspondence then merges the registers and nodes
# that are equal in both copies by induction, which is sound, and the
# prover (signal correspondence again, rewriting and property directed
# reachability) proves the rest or finds a counterexample.
bmc_depth=${BMC_DEPTH:-30}
start=$(date +%s)
bmc_time=${BMC_TIME:-300}
timeout $((bmc_time + 300)) yosys-abc -c "read_aiger $out/miter.aig; fold; bmc3 -F $bmc_depth -T $bmc_time" > "$out/search.log" 2>&1 || true
if grep -q 'was asserted' "$out/search.log"; then
  grep 'was asserted' "$out/search.log"
  echo "FAIL counterexample, $top of $label differs from $golden ($(( $(date +%s) - start )) s, $out/search.log)"
  exit 1
fi

cat > "$out/proof.abc" << EOF
read_aiger $out/miter.aig
fold
print_stats
scorr
print_stats
dprove -T $time_limit
EOF
timeout $((time_limit + 300)) yosys-abc -f "$out/proof.abc" > "$out/proof.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
{ grep -E 'Property|asserted|timeout|Networks are|lat =' "$out/proof.log" || true; } | sed 's/\x1b\[[0-9;]*m//g'

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# When signal correspondence leaves no register, the prover checks the
# remaining combinational miter, and UNSATISFIABLE means that no input
# makes the outputs differ.
if grep -qE 'Property proved|property is proved|Networks are equivalent' "$out/proof.log" \
   || grep -A1 'network has no latches' "$out/proof.log" | grep -q '^UNSATISFIABLE'; then
  echo "PASS $top of $label equals $golden at every output from the first cycle after reset (${seconds} s)"
  exit 0
fi
if grep -qE 'was asserted|Counter-example|is disproved|NOT EQUIVALENT|^SATISFIABLE' "$out/proof.log"; then
  echo "FAIL counterexample, $top of $label differs from $golden (${seconds} s, $out/proof.log)"
  exit 1
fi
fail "proof undecided after ${seconds} s, see $out/proof.log"
