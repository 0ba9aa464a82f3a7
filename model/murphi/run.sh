#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Generate, compile and check the Murphi models
# ----------------------------------------------------------------------------

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found (apt package rumur)"
  exit 1
fi

passed=0
failed=0

# check MODEL VARIANT EXPECT, with EXPECT pass or fail
check() {
  local model=$1 variant=$2 expect=$3
  local name="${model}_v${variant}"
  local threads=8
  local result verdict states seconds message

  sed "s/^  VARIANT : 0;/  VARIANT : ${variant};/" "$here/$model.m" > "$out/$name.m"
  if ! grep -q "^  VARIANT : ${variant};" "$out/$name.m"; then
    echo "FAIL $name: VARIANT constant not found"
    failed=$((failed + 1))
    return
  fi

  # A failing variant runs on one thread, so its trace is a shortest one.
  if [ "$expect" = fail ]; then
    threads=1
  fi

  if ! rumur --threads "$threads" --deadlock-detection off --colour off \
       --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not generate the verifier"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    failed=$((failed + 1))
    return
  fi

  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  result=$?

  if grep -q "No error found" "$out/$name.log"; then
    verdict=pass
  elif grep -q "error(s) found" "$out/$name.log"; then
    verdict=fail
  else
    echo "FAIL $name: no verdict (exit $result, time-out or crash)"
    failed=$((failed + 1))
    return
  fi

  states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" "$out/$name.log")
  message=$(grep -m1 -E "Assertion failed|invariant .* failed|liveness property|read of undefined" "$out/$name.log" | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')

  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    if [ "$verdict" = pass ]; then
      echo "PASS $name: no error, $states"
    else
      echo "PASS $name: fails as intended, $message, $states"
    fi
  else
    failed=$((failed + 1))
    if [ "$verdict" = pass ]; then
      echo "FAIL $name: expected a counterexample, found none, $states"
    else
      echo "FAIL $name: $message, $states, trace in $out/$name.log"
    fi
  fi
}

# one model and variant from the command line, variant 0 expected to pass
if [ $# -ge 2 ]; then
  expect=${3:-fail}
  if [ "$2" = 0 ]; then
    expect=${3:-pass}
  fi
  check "$1" "$2" "$expect"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# ============================================================================
# Ring crossing
# ============================================================================

check ring_crossing 0 pass
check ring_crossing 1 fail
check ring_crossing 2 fail
check ring_crossing 3 fail
check ring_crossing 4 fail
check ring_crossing 5 pass

# ============================================================================
# Ring node as built
# ============================================================================

check ring_node 0 pass
check ring_node 1 fail

# ============================================================================
# Chaining
# ============================================================================

check chaining 0 pass
check chaining 1 fail
check chaining 2 pass
check chaining 3 fail
check chaining 4 fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
