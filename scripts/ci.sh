#!/usr/bin/env bash
# Continuous integration checks

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one check and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# pass only when the command fails
expect_failure() {
  if "$@"; then
    echo "expected a failure"
    return 1
  fi
  return 0
}

# pass only when the command fails and prints the given failure
expect_caught() {
  local pattern=$1
  shift
  local log
  log=$(mktemp)
  if "$@" > "$log" 2>&1; then
    cat "$log"
    echo "expected a failure"
    rm -f "$log"
    return 1
  fi
  cat "$log"
  if ! grep -q -- "$pattern" "$log"; then
    echo "expected the failure '$pattern'"
    rm -f "$log"
    return 1
  fi
  rm -f "$log"
  return 0
}

# check the sign-off verdict of a partial run
signoff_partial() {
  local folder=$1
  shift
  signoff run signoff/hfe.toml "$@" --out "$folder" | tee "$folder.txt"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return "$status"
  fi
  grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$folder.txt"
}

# function checks on the RTL
step function signoff_partial "$out/function" --only lock,design,bench,coverage,mutants

# four-state reset check, and its failures with a reset term removed
step xcheck bash scripts/reset_xcheck.sh
step xcheck_fault expect_failure bash scripts/reset_xcheck.sh --fault
step xcheck_wait_fault expect_caught 'FAIL register file fetch wait is unknown' bash scripts/reset_xcheck.sh --fault wait

# the reset_cfg bench run on the RTL, and its failure with the reset of fetch_wait removed
step bench_fault bash tests/bench_fault.sh

# rewritten units against release 1.0, and their failure on a planted error
# The half-band decimator has a finished proof as well as its simulation.
step equiv_halfband bash tests/equiv/halfband.sh
step equiv_halfband_fault expect_failure bash tests/equiv/halfband.sh --fault
step equiv_canceller bash tests/equiv/image_canceller_sim.sh
step equiv_canceller_fault expect_failure bash tests/equiv/image_canceller_sim.sh --fault --taps 1
step equiv_detector bash tests/equiv/freq_detector.sh --sim-only
step equiv_detector_fault expect_failure bash tests/equiv/freq_detector.sh --sim-only --fault

# flow through global placement, with its placement checks
step flow make ci-flow

# constraints and taps on the placed database
placed=build/flow/results/asap7/hfe/base/3_3_place_gp.odb
step early signoff_partial "$out/early" --early "$placed"

# floorplan and scan targets, and the check's own failing cases
step floorplan openroad -python scripts/check_floorplan.py --odb "$placed"
step floorplan_fault bash tests/check_floorplan_test.sh "$(pwd)/$placed"

# IR feed points of the sign-off configuration against the floorplan's bumps
step feed_points python3 scripts/feed_points.py
step feed_points_fault bash tests/feed_points_test.sh

# abstract pin comparison, and its failing cases
step compare_pins bash tests/compare_pins_test.sh

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
