#!/usr/bin/env bash
# Scan shift simulation on broken netlists

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -ms "${1:-$repository/build/flow/results/asap7/hfe/base/6_final.odb}")
work=$(realpath -ms "${2:-$repository/build/scan_test}")
cd "$repository"
mkdir -p "$work"
passed=0
failed=0

# Run the simulation and compare its verdict and reason with the expected ones
expect() {
  local name=$1 verdict=$2 reason=$3 input=$4
  echo "scan_shift_test: case $name, expecting $verdict"
  scripts/scan_shift.sh "$input" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$work/$name.log")
  echo "scan_shift_test:   $last (exit $status)"
  if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && [ "$last" = "PASS scan_shift" ]; then
    passed=$((passed + 1))
  elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [[ $last == "FAIL scan_shift: "*$reason* ]]; then
    passed=$((passed + 1))
  else
    echo "scan_shift_test:   wrong verdict, log in $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Plant one fault in a copy of the good netlist
cat > "$work/break.py" <<'EOF'
import re
import sys

case, source, target = sys.argv[1:4]
with open(source) as netlist:
    text = netlist.read()
flops = list(re.finditer(r"^\s*SDFHx\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S))
first, last = flops[0], flops[-1]

if case == "si_swap":
    first_si = re.search(r"\.SI\(([^()]*)\)", first.group(2)).group(1)
    last_si = re.search(r"\.SI\(([^()]*)\)", last.group(2)).group(1)
    text = (text[:first.start(2)] + first.group(2).replace(f".SI({first_si})", f".SI({last_si})")
            + text[first.end(2):last.start(2)] + last.group(2).replace(f".SI({last_si})", f".SI({first_si})")
            + text[last.end(2):])
elif case == "se_cut":
    body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", first.group(2))
    text = text[:first.start(2)] + body + text[first.end(2):]
print(f"break: {case} at {first.group(1).strip()}")
with open(target, "w") as netlist:
    netlist.write(text)
EOF

# check the good database
expect good PASS "" "$database"
good_netlist=$work/good/hfe.v
if [ ! -s "$good_netlist" ]; then
  echo "scan_shift_test: no netlist from the good case"
  echo "$passed passed, $((failed + 3)) failed"
  exit 1
fi

# check a missing database
expect missing FAIL "no database" "$work/missing.odb"

# swap the scan inputs of two flops
python3 "$work/break.py" si_swap "$good_netlist" "$work/si_swap.v"
expect si_swap FAIL "chain trace" "$work/si_swap.v"

# tie one flop's scan enable low
python3 "$work/break.py" se_cut "$good_netlist" "$work/se_cut.v"
expect se_cut FAIL "mismatched bits" "$work/se_cut.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
