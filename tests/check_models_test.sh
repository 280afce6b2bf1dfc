#!/usr/bin/env bash
# Model check on the typical func model and broken copies of it

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
results=$repository/build/flow/results/asap7/hfe/base
views=$(realpath -ms "${1:-$repository/build/views}")
database=$(realpath -ms "${2:-$results/6_final.odb}")
spef=$(realpath -ms "${3:-$results/6_final.spef}")
work=$(realpath -ms "${4:-$repository/build/check_models_test}")
model=hfe_func_TT.lib
passed=0
failed=0

# check the inputs that every case needs
for file in "$database" "$spef" "$views/$model" "$views/hfe_func.sdc"; do
  if [ ! -f "$file" ]; then
    echo "check_models_test: cannot read $file"
    echo "check_models_test: the test needs a routed database and the views of make views"
    echo "FAIL check_models_test"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work" || exit 1

# Run the check on one folder and compare its verdict and reason with the expected ones
expect() {
  local name=$1 verdict=$2 reason=$3 folder=$4 design=${5:-$database}
  echo "check_models_test: case $name, expecting $verdict"
  bash "$repository/scripts/check_models.sh" --corners TT --modes func "$folder" "$design" "$spef" \
    > "$work/$name.log" 2>&1
  local status=$?
  local verdict_line
  verdict_line=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | head -n 1)
  echo "check_models_test:   $verdict_line (exit $status)"
  if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && [[ $verdict_line == PASS* ]]; then
    passed=$((passed + 1))
  elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [[ $verdict_line == FAIL*"$reason"* ]]; then
    passed=$((passed + 1))
  else
    echo "check_models_test:   wrong verdict, log in $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Copy the views' model and SDC into a case folder, changing the model
copy() {
  local name=$1 change=$2
  mkdir -p "$work/$name"
  cp "$views/hfe_func.sdc" "$work/$name/"
  python3 - "$change" "$views/$model" "$work/$name/$model" <<'EOF'
import re
import sys

change, source, target = sys.argv[1:4]
text = open(source).read()


# return the span of the timing group of a port with the given type
def timing_group(port, timing_type):
    start = text.index(f'pin("{port}")')
    match = re.compile(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : " + timing_type + ";").search(text, start)
    depth = 0
    for index in range(match.start(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if text[index] == "}" and depth == 0:
            return match.start(), index + 1


if change == "shifted":
    begin, end = timing_group("adc_x_data[0]", "setup_rising")
    value = re.compile(r'values\("([-0-9.]+)"\)').search(text, begin)
    shifted = f'values("{float(value.group(1)) + 20.0:.5f}")'
    text = text[:value.start()] + shifted + text[value.end():]
elif change == "dropped":
    begin, end = timing_group("s_axi_wdata[0]", "hold_rising")
    text = text[:begin] + text[end:]
elif change == "unreadable":
    begin, end = timing_group("bb_valid", "rising_edge")
    value = re.compile(r'values\("([^"]+)"\)').search(text, begin)
    text = text[:value.start()] + 'values("339.1,not a number")' + text[value.end():]
print(f"check_models_test:   {change} model written")
open(target, "w").write(text)
EOF
}

# check the views' own model
mkdir -p "$work/good"
cp "$views/$model" "$views/hfe_func.sdc" "$work/good/"
expect good PASS "" "$work/good"

# check a missing database, model and arc, and a value that cannot be read
expect no_database FAIL "cannot read database" "$work/good" "$work/missing.odb"
mkdir -p "$work/no_model"
cp "$views/hfe_func.sdc" "$work/no_model/"
expect no_model FAIL "no model $model" "$work/no_model"
copy dropped dropped
expect dropped FAIL "0 hold_rising arcs of s_axi_wdata[0]" "$work/dropped"
copy unreadable unreadable
expect unreadable FAIL "cannot read 'not a number'" "$work/unreadable"

# keep the driving cell in the views' SDC
mkdir -p "$work/driven"
cp "$views/$model" "$work/driven/"
cp "$repository/constraints/func.sdc" "$work/driven/hfe_func.sdc"
expect driven FAIL "differs from constraints/func.sdc" "$work/driven"

# shift one setup arc by 20 ps
copy shifted shifted
expect shifted FAIL "1 of 22 figures differ" "$work/shifted"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL check_models_test"
  exit 1
fi
echo "PASS check_models_test"
