#!/usr/bin/env bash
# The feed point check passes on the project's files and fails on a moved point.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)
floorplan=${1:-$repository/build/floorplan/floorplan.json}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/feed_points_test.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

check() {
  python3 "$repository/scripts/feed_points.py" --floorplan "$floorplan" --config "$1" | tail -n 1
}

verdict=$(check "$repository/signoff/hfe.toml")
if [[ $verdict != PASS* ]]; then
  echo "feed_points_test: the project's configuration does not pass: $verdict"
  exit 1
fi

# move the first VSS point by one strap
python3 - "$repository/signoff/hfe.toml" "$scratch/moved.toml" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("sources.VSS = [")
match = re.compile(r'\["M9", ([0-9.]+), ').search(text, start)
moved = f'["M9", {float(match.group(1)) + 6.144:g}, '
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PYTHON
verdict=$(check "$scratch/moved.toml")
if [[ $verdict != FAIL* ]]; then
  echo "feed_points_test: a moved feed point was not found: $verdict"
  exit 1
fi
echo "PASS feed_points_test: the project's points pass and a moved point fails"
