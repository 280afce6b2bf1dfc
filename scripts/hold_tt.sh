#!/usr/bin/env bash
# Hold at the typical corner in both modes

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 DATABASE [SPEF]"
  exit 2
fi
database=$1
spef=${2:-}
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
  echo "FAIL hold_tt: cannot read SPEF $spef"
  exit 1
fi

# time each mode in a session of its own
failed=()
for mode in func shift; do
  echo "=== hold_tt: $mode mode at TT"
  "$repository/scripts/measure.sh" hold_tt "$database" corner=TT mode=$mode ${spef:+spef=$spef} || failed+=("$mode")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL hold_tt: hold missed or not timed in ${failed[*]} mode"
  exit 1
fi
echo "PASS hold_tt"
