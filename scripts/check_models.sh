#!/usr/bin/env bash
# Timing models against the flat block

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: $0 [--corners 'SS TT FF'] [--modes 'func shift'] VIEWS DATABASE SPEF"
  exit 2
}

fail() {
  echo "FAIL check_models: $*"
  exit 1
}

corners="SS TT FF"
modes="func shift"
while [ $# -ge 2 ] && [[ $1 == --* ]]; do
  case $1 in
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ $# -eq 3 ] || usage
views=$(realpath -ms "$1")
database=$(realpath -ms "$2")
spef=$(realpath -ms "$3")

# check every input before the first session
[ -f "$database" ] || fail "cannot read database $database"
[ -f "$spef" ] || fail "cannot read SPEF $spef"
for mode in $modes; do
  [ -f "$views/hfe_$mode.sdc" ] || fail "no hfe_$mode.sdc in $views"
  for corner in $corners; do
    [ -f "$views/hfe_${mode}_$corner.lib" ] || fail "no model hfe_${mode}_$corner.lib in $views"
  done
done

# Time each corner and mode in a session of its own, as the models were written.
export MEASURE_TIMEOUT=${MEASURE_TIMEOUT:-3600}
failed=()
for mode in $modes; do
  for corner in $corners; do
    echo "=== check_models: $mode mode at $corner"
    "$repository/scripts/measure.sh" check_models "$database" corner="$corner" mode="$mode" spef="$spef" views="$views" \
      || failed+=("$mode/$corner")
  done
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL check_models: models differ from the flat block or were not compared in ${failed[*]}"
  exit 1
fi
echo "PASS check_models"
