#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 || true
}

# signoff's verdict line decides; PARTIAL is the best verdict of --only and --early
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# FUNCTION: bench, coverage and mutants at both levels
signoff_step slice-function signoff/opc_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out "$OUT/slice-function"
signoff_step bridge-function signoff/opc_bridge.toml --only lock,design,bench,coverage,mutants -j 8 --out "$OUT/bridge-function"

# DIRECTED RUN THAT PROBES INSIDE THE BRIDGE
# The sign-off bench may not reach inside the design, so this run of the
# second plan review runs here, built without C++ optimisation.
step ring-core-reset make bench-ring_core_reset TB_OPT=-O0

# SLICE THROUGH GLOBAL PLACEMENT, WITH ITS CHECKS
step slice-place make ci-place
step slice-equiv make equiv-ci
step floorplan-check make check-floorplan
step floorplan-check-fails make check-floorplan-bad

# FOUR-STATE RESET SIMULATION
step xprop make xprop
step xprop-fails make xprop-bad

# EARLY CHECKS OF CONSTRAINTS AND TAPS
signoff_step slice-early signoff/opc_slice.toml --early "$BUILD/opc_slice/ci_place.def" --out "$OUT/slice-early"
signoff_step bridge-early signoff/opc_bridge.toml --early "$BUILD/opc_bridge/1_synth.v" --out "$OUT/bridge-early"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
