#!/usr/bin/env bash
# Clock tree figures at each corner

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)

corners="SS TT FF"
if [ "${1:-}" = "--corners" ] && [ $# -ge 2 ]; then
  corners=$2
  shift 2
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--corners 'SS TT FF'] DATABASE [SPEF]"
  exit 2
fi
database=$1
spef=${2:-}
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
  echo "FAIL clock_report: cannot read SPEF $spef"
  exit 1
fi

# Load one corner a session, because OpenSTA mixes the clock latencies of corners loaded together.
failed=()
for corner in $corners; do
  echo "=== clock_report: $corner"
  "$repository/scripts/measure.sh" clock_report "$database" corner=$corner ${spef:+spef=$spef} || failed+=("$corner")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL clock_report: limits missed or not measured at ${failed[*]}"
  exit 1
fi
echo "PASS clock_report"
