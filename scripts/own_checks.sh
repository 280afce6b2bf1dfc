#!/usr/bin/env bash
# Project checks on the routed design

set -u -o pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/hfe/base
database=${1:-$results/6_final.odb}
spef=${2:-$results/6_final.spef}
out=${3:-build/own_checks}
views=${4:-build/views}
scan=${5:-build/scan}
# an abstract whose pins the views must keep, as an ECO's must keep its start's
reference_lef=${6:-}
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED (log: $out/$name.log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
  grep -E '^(PASS|FAIL) ' "$out/$name.log" | tail -n 1
}

# layout and timing figures of the routed design
check clock_report bash scripts/clock_report.sh "$database" "$spef"
check hold_tt bash scripts/hold_tt.sh "$database" "$spef"
check hold_buffers bash scripts/measure.sh hold_buffers "$database"
check vt_mix bash scripts/measure.sh vt_mix "$database"
check utilization bash scripts/measure.sh utilization "$database"

# M7 bands open in the abstract of make views
check abstract python3 scripts/check_abstract.py --lef "$views/hfe.lef"
if [ -n "$reference_lef" ]; then
  check abstract_pins python3 scripts/compare_pins.py "$reference_lef" "$views/hfe.lef"
fi

# scan shift through every chain of the routed netlist
check scan_shift bash scripts/scan_shift.sh "$database" "$scan"

# four-state reset check of the RTL
check xcheck bash scripts/reset_xcheck.sh

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
