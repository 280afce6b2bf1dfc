#!/usr/bin/env bash
# Floorplan check on broken databases

set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$repository/build/flow/results/asap7/hfe/base/3_place.odb}
plan=${2:-$repository/build/floorplan/floorplan.json}
config=${3:-flow/config.mk}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/check_floorplan_test.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

for input in "$database" "$plan"; do
  if [ ! -f "$input" ]; then
    echo "check_floorplan_test: cannot read $input"
    exit 1
  fi
done

# Break a copy of the database in one way
cat > "$scratch/break.py" <<'EOF'
import json
import re
import sys

import odb

case, source, target, plan_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
with open(plan_path) as handle:
    plan = json.load(handle)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if case == "macro_overlap":
    tables = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"),
                    key=lambda inst: natural(inst.getName()))
    tables[1].setPlacementStatus("PLACED")
    tables[1].setLocation(*tables[0].getLocation())
elif case == "pin_edge":
    pin = block.findBTerm("adc_x_data[0]").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    die = block.getDieArea()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
elif case == "band_missing":
    layer = tech.findLayer(plan["bands"]["layer"])
    obstruction = next(item for item in block.getObstructions() if item.getBBox().getTechLayer() == layer)
    odb.dbObstruction.destroy(obstruction)
elif case == "band_wire":
    band = plan["bands"]["boxes"][len(plan["bands"]["boxes"]) // 2]
    x = (band[0] + band[2]) // 2
    y = (band[1] + band[3]) // 2
    net = next(item for item in block.getNets() if item.getSigType() == "SIGNAL" and item.getWire() is None)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M6"), "ROUTED")
    encoder.addPoint(x - 2000, y)
    encoder.addPoint(x, y)
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(x, y + 2000)
    encoder.end()
elif case == "scan_flop":
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain = database.findMaster(re.sub(r"^SDFH", "DFFHQN", flop.getMaster().getName()))
    odb.dbInst.create(block, plain, "check_floorplan_test_flop")
else:
    raise SystemExit(f"unknown case {case}")
odb.write_db(database, target)
EOF

run_check() {
  openroad -python "$repository/scripts/check_floorplan.py" --odb "$1" --plan "$plan" --config "$config" \
    2>&1 | grep -E '^(PASS|FAIL|checking|floorplan check)' || true
}

# Check the database as it is
echo "check_floorplan_test: baseline $database"
run_check "$database" > "$scratch/baseline.log"
grep -c '^PASS' "$scratch/baseline.log" | sed 's/^/check_floorplan_test: baseline passes /'
grep '^FAIL' "$scratch/baseline.log" | sed 's/^/check_floorplan_test: baseline /' || true

# Expect each break to fail with its own message
status=0
while read -r case expected; do
  broken="$scratch/$case.odb"
  if ! openroad -python "$scratch/break.py" "$case" "$database" "$broken" "$plan" > "$scratch/$case.break.log" 2>&1 \
      || [ ! -f "$broken" ]; then
    echo "check_floorplan_test: $case: could not break the database"
    tail -5 "$scratch/$case.break.log"
    status=1
    continue
  fi
  set +e
  openroad -python "$repository/scripts/check_floorplan.py" --odb "$broken" --plan "$plan" --config "$config" \
    > "$scratch/$case.log" 2>&1
  result=$?
  set -e
  if [ $result -eq 0 ]; then
    echo "check_floorplan_test: $case: the check passed a broken database"
    status=1
  elif grep -q "^$expected" "$scratch/baseline.log"; then
    echo "check_floorplan_test: $case: '$expected' already fails on the baseline, so this case proves nothing"
    status=1
  elif ! grep -q "^$expected" "$scratch/$case.log"; then
    echo "check_floorplan_test: $case: exit $result without '$expected'"
    grep '^FAIL' "$scratch/$case.log" | head -5
    status=1
  else
    echo "check_floorplan_test: $case: $(grep -m1 "^$expected" "$scratch/$case.log")"
  fi
done <<'CASES'
macro_overlap FAIL macro overlap
pin_edge FAIL port edge: 1 of
band_missing FAIL M7 bands present
band_wire FAIL signal wires outside bands
scan_flop FAIL scan flops
CASES

if [ $status -eq 0 ]; then
  echo "check_floorplan_test: all cases failed as expected"
else
  echo "check_floorplan_test: FAILED"
fi
exit $status
