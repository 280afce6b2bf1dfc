#!/usr/bin/env bash
# Abstract check on a good and a bad abstract

set -u -o pipefail
cd "$(dirname "$0")/.."

work=${1:-build/check_abstract_test}
floorplan=${2:-build/floorplan/floorplan.json}
mkdir -p "$work"
passed=0
failed=0

# write an abstract with one M7 obstruction at the given x range
write_lef() {
  cat > "$2" <<LEF
VERSION 5.8 ;
MACRO hfe
  CLASS BLOCK ;
  SIZE 243.648 BY 152.55 ;
  OBS
    LAYER M7 ;
      RECT $1 10.0 20.0 ;
  END
END hfe
END LIBRARY
LEF
}

# expect one verdict from the check
expect() {
  local verdict=$1
  shift
  echo "=== $*"
  python3 scripts/check_abstract.py "$@" | tee "$work/last.log"
  if tail -n 1 "$work/last.log" | grep -q "^$verdict check_abstract"; then
    echo "--- $verdict as expected"
    passed=$((passed + 1))
  else
    echo "--- expected $verdict"
    failed=$((failed + 1))
  fi
}

# place the shapes by the first band of the floorplan
read -r left right < <(python3 -c "import json; box = json.load(open('$floorplan'))['bands']['boxes'][0]; print(box[0] / 1000, box[2] / 1000)")
write_lef "$(python3 -c "print($right + 0.1)") 0.0 $(python3 -c "print($right + 1.0)")" "$work/good.lef"
write_lef "$(python3 -c "print($left - 0.5)") 0.0 $(python3 -c "print($left + 0.2)")" "$work/bad.lef"
expect PASS --lef "$work/good.lef" --floorplan "$floorplan"
expect FAIL --lef "$work/bad.lef" --floorplan "$floorplan"
expect FAIL --lef "$work/missing.lef" --floorplan "$floorplan"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
