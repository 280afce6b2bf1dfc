#!/usr/bin/env bash
# Pin comparison on equal and changed abstracts

set -u -o pipefail
cd "$(dirname "$0")/.."

work=${1:-build/compare_pins_test}
mkdir -p "$work"
passed=0
failed=0

# write an abstract with two pins, the second at the given rectangle
write_lef() {
  cat > "$1" <<LEF
VERSION 5.8 ;
MACRO hfe
  CLASS BLOCK ;
  SIZE ${3:-219.456} BY 137.43 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  100.0 137.346 100.024 137.43 ;
    END
  END clk_core
  PIN $4
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  $2 ;
    END
  END $4
END hfe
END LIBRARY
LEF
}

# expect one verdict from the check
expect() {
  local verdict=$1
  shift
  echo "=== $*"
  python3 scripts/compare_pins.py "$@" | tee "$work/last.log"
  if tail -n 1 "$work/last.log" | grep -q "^$verdict compare_pins"; then
    echo "--- $verdict as expected"
    passed=$((passed + 1))
  else
    echo "--- expected $verdict"
    failed=$((failed + 1))
  fi
}

write_lef "$work/reference.lef" "219.372 40.0 219.456 40.024" 219.456 bb_valid
write_lef "$work/same.lef" "219.372 40.0 219.456 40.024" 219.456 bb_valid
write_lef "$work/moved.lef" "219.372 40.048 219.456 40.072" 219.456 bb_valid
write_lef "$work/renamed.lef" "219.372 40.0 219.456 40.024" 219.456 bb_ready
write_lef "$work/wider.lef" "219.372 40.0 219.456 40.024" 219.5 bb_valid

expect PASS "$work/reference.lef" "$work/same.lef"
expect FAIL "$work/reference.lef" "$work/moved.lef"
expect FAIL "$work/reference.lef" "$work/renamed.lef"
expect FAIL "$work/reference.lef" "$work/wider.lef"
expect FAIL "$work/reference.lef" "$work/missing.lef"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
