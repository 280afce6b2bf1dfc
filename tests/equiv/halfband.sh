#!/bin/bash
# Half-band decimator against release 1.0: module simulation and sequential equivalence
#
# usage: tests/equiv/halfband.sh [--fault] [--sim-only]
# Run from the repository root. With --fault a copy of rtl/hfe_halfband.sv with
# one inverted bit in the centre row is checked instead, and both checks must fail.
set -euo pipefail

release=9e9d2d9
work=build/equiv/halfband
fault=0
sim_only=0
for arg in "$@"; do
  case "$arg" in
    --fault) fault=1 ;;
    --sim-only) sim_only=1 ;;
    *) echo "unknown option $arg" >&2; exit 2 ;;
  esac
done

mkdir -p "$work"

# rename the release module
echo "halfband: taking hfe_halfband from $release as hfe_halfband_v10"
git show "$release:rtl/hfe_halfband.sv" \
  | sed 's/^module hfe_halfband (/module hfe_halfband_v10 (/' > "$work/hfe_halfband_v10.sv"
grep -q '^module hfe_halfband_v10 (' "$work/hfe_halfband_v10.sv"

# plant the fault in a copy when asked
revised=rtl/hfe_halfband.sv
if [ "$fault" = 1 ]; then
  revised=$work/hfe_halfband_fault.sv
  sed 's/{~centre\[11\], centre\[10:0\]}/{~centre[11], centre[10:1], ~centre[0]}/' \
    rtl/hfe_halfband.sv > "$revised"
  if cmp -s rtl/hfe_halfband.sv "$revised"; then
    echo "halfband: could not plant the fault" >&2
    exit 2
  fi
  echo "halfband: checking $revised, centre row bit 0 inverted"
fi

# simulate both modules side by side
echo "halfband: simulation"
iverilog -g2012 -o "$work/halfband_tb.vvp" \
  "$work/hfe_halfband_v10.sv" "$revised" tests/equiv/halfband_tb.sv
vvp -n "$work/halfband_tb.vvp" | tee "$work/simulation.log"
sim_result=FAIL
if tail -n 3 "$work/simulation.log" | grep -qx PASS; then
  sim_result=PASS
fi

# prove equality at the ports by register correspondence
# Both modules are cut at every flop, so each check below is combinational. The
# 1.1 tree and the 1.0 products hold different stage-two words, so the
# correspondence keeps the sum of each side's stage-two words modulo 2**28
# instead of the words. That sum is carried from the pair sums through every
# compressor level of the tree, one level per check, so that ABC never has to
# match two adder trees of different shape in one step.
proof_result=SKIPPED
if [ "$sim_only" = 0 ]; then
  echo "halfband: equivalence proof (flops cut, arithmetic split by tree level, yosys-abc &cec)"
  proof=$work/proof
  rm -rf "$proof"
  mkdir -p "$proof/checks"

  # cut both modules at their flops
  # The 1.1 tree levels stay visible as outputs, so checks can name any level.
  expose() {
    cat > "$proof/$1.ys" <<YS
read_slang $2 --top $3
hierarchy -top $3
proc
memory
opt_clean
flatten
opt_clean
$4
expose -dff -evert-dff -sep __
opt_clean
rename $3 $1
write_rtlil $proof/$1.il
YS
    yosys -q -l "$proof/$1.log" "$proof/$1.ys" > /dev/null 2>&1
  }
  expose gold "$work/hfe_halfband_v10.sv" hfe_halfband_v10 ""
  expose gate "$revised" hfe_halfband "expose -sep __ w:*operand"
  echo "halfband: both modules cut at their flops"

  # write one miter for every check
  cat > "$proof/checks.py" <<'PY'
import re
import sys

proof = sys.argv[1]

def ports(path):
    found = {}
    for line in open(path):
        match = re.match(r'\s*wire (?:width (\d+) )?(input|output) \d+ \\?(\S+)', line)
        if match and not match.group(3).endswith("__c"):
            found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found

modules = {"gold": ports(f"{proof}/gold.il"), "gate": ports(f"{proof}/gate.il")}

def escaped(instance, port):
    return f"\\{instance}::{port} "

def write(name, instances, connect, inputs, equal):
    kinds = dict(instances)
    lines = []
    free = dict(inputs)
    body = []

    def expand(expression):
        return re.sub(r"@(\w+):([^@]+)@",
                      lambda m: escaped(m.group(1), m.group(2)) if m.group(2) in modules[kinds[m.group(1)]]
                      else sys.exit(f"{name}: no port {m.group(2)}"), expression)

    for instance, module in instances:
        wiring = []
        for port, (direction, width) in modules[module].items():
            lines.append(f"  wire [{width - 1}:0] {escaped(instance, port)};")
            if direction == "input":
                key = f"{instance}.{port}"
                if key in connect:
                    source = expand(connect[key])
                else:
                    source = "free_" + instance + "_" + re.sub(r"\W", "_", port)
                    free[source] = width
                body.append(f"  assign {escaped(instance, port)} = {source};")
            wiring.append(f"    .\\{port} ({escaped(instance, port)})")
        body.append(f"  {module} {instance} (\n" + ",\n".join(wiring) + "\n  );")
    differ = " | ".join(f"(({expand(a)}) != ({expand(b)}))" for a, b in equal)
    header = [f"  input [{width - 1}:0] {signal}" for signal, width in free.items()] + ["  output bad"]
    with open(f"{proof}/checks/{name}.sv", "w") as out:
        out.write("module check (\n" + ",\n".join(header) + "\n);\n")
        out.write("\n".join(lines + body) + "\n")
        out.write(f"  assign bad = {differ};\nendmodule\n")

def add(a, b):
    return f"(28'({a}) + 28'({b}))"

def chain(words):
    total = words[0]
    for word in words[1:]:
        total = add(total, word)
    return total

# operands per tree level, and the rows of each pair as row_pair gives them
COUNTS = [24, 16, 11, 8, 6, 4, 3, 2]
PAIR_ROWS = [[0, 4, 10], [5, 12, 14], [1, 6, 11, 16], [2, 7, 15, 17], [9, 13, 18, 20], [3, 8, 19, 21]]
assert sorted(sum(PAIR_ROWS, [])) == list(range(22))

# registers of equal name hold equal values
instances = [("g", "gold"), ("t", "gate")]
connect = {}
inputs = {}
equal = []
for port, (direction, width) in modules["gate"].items():
    if direction != "input":
        continue
    signal = "x_" + re.sub(r"\W", "_", port)
    inputs[signal] = width
    connect[f"t.{port}"] = signal
    if port.endswith("total__q"):
        connect["g." + port[:-len("total__q")] + "total_shifted__q"] = signal
        inputs[signal + "_low"] = 15
        connect[f"g.{port}"] = "{" + signal + ", " + signal + "_low}"
    elif "partial_" not in port:
        assert modules["gold"][port] == (direction, width), port
        connect[f"g.{port}"] = signal
for port, (direction, width) in modules["gate"].items():
    if direction == "output" and "partial_" not in port and "total__d" not in port and "operand" not in port:
        equal.append((f"@g:{port}@", f"@t:{port}@"))
write("registers", instances, connect, inputs, equal)

for c in range(2):
    for s in range(2):
        prefix = f"g_part[{c}].g_sample[{s}]."
        tag = f"lane{c}_sample{s}"
        product = lambda instance, j: f"@{instance}:{prefix}product[0]__d@[{28 * j} +: 28]"
        centre_term = lambda instance: f"@{instance}:{prefix}centre_term__d@"
        row = lambda instance, level, k: f"@{instance}:{prefix}operand@[{28 * ((7 - level) * 24 + 23 - k)} +: 28]"
        stage_two = [("a", "gold"), ("a0", "gold"), ("t", "gate"), ("t0", "gate")]
        wired = {}
        for instance, value in (("a", "pairs"), ("t", "pairs"), ("a0", "104'd0"), ("t0", "104'd0")):
            wired[f"{instance}.{prefix}pair_sum[0]__q"] = value
        for instance, value in (("a", "centre"), ("t", "centre"), ("a0", "12'd0"), ("t0", "12'd0")):
            wired[f"{instance}.{prefix}centre__q"] = value
        operands = {"pairs": 104, "centre": 12}

        # 1.0 sum stage and its shifted copy
        words = [f"products[{28 * j} +: 28]" for j in range(6)]
        reference = add(add(add(words[0], words[1]), add(words[2], words[3])),
                        add(add(words[4], words[5]), "centre_term"))
        write(f"{tag}_sum_10", [("b", "gold")],
              {f"b.{prefix}product[0]__q": "products", f"b.{prefix}centre_term__q": "centre_term"},
              {"products": 224, "centre_term": 28},
              [(f"@b:{prefix}total__d@[27:15]", f"({reference} >> 15)"),
               (f"@b:{prefix}total_shifted__d@", f"@b:{prefix}total__d@[27:15]")])

        # 1.1 carry resolution
        write(f"{tag}_sum_11", [("b", "gate")],
              {f"b.{prefix}partial_sum__q": "partial_sum", f"b.{prefix}partial_carry__q": "partial_carry"},
              {"partial_sum": 28, "partial_carry": 28},
              [(f"@b:{prefix}total__d@", f"({add('partial_sum', 'partial_carry')} >> 15)")])

        # digit rows of each pair against the 1.0 product
        for j, rows in enumerate(PAIR_ROWS):
            write(f"{tag}_pair{j}", stage_two, wired, operands,
                  [(add(chain([row("t", 0, r) for r in rows]), product("a0", j)),
                    add(product("a", j), chain([row("t0", 0, r) for r in rows])))])

        # centre row, correction row and the constants left over
        write(f"{tag}_centre", stage_two, wired, operands,
              [(add(row("t", 0, 22), centre_term("a0")), add(centre_term("a"), row("t0", 0, 22))),
               (row("t", 0, 23), row("t0", 0, 23))])
        write(f"{tag}_constant", stage_two, wired, operands,
              [(chain([row("t0", 0, r) for r in range(24)]),
                chain([product("a0", j) for j in range(6)] + [centre_term("a0")]))])

        # each compressor level keeps the sum
        for level in range(7):
            write(f"{tag}_level{level}", stage_two, wired, operands,
                  [(chain([row("t", level + 1, k) for k in range(COUNTS[level + 1])]),
                    chain([row("t", level, k) for k in range(COUNTS[level])]))])

        # the last level is the register pair
        write(f"{tag}_partial", stage_two, wired, operands,
              [(add(f"@t:{prefix}partial_sum__d@", f"@t:{prefix}partial_carry__d@"),
                add(row("t", 7, 0), row("t", 7, 1)))])
PY
  python3 "$proof/checks.py" "$proof"

  # prove every check with ABC
  # A check passes only on an ABC proof. A counterexample, a timeout or a
  # failed build fails it.
  cat > "$proof/prove.sh" <<'SH'
#!/bin/bash
proof=$1
name=$2
limit=$3
dir=$proof/run/$name
mkdir -p "$dir"
cat > "$dir/build.ys" <<YS
read_rtlil $proof/gold.il
read_rtlil $proof/gate.il
read_verilog -sv $proof/checks/$name.sv
hierarchy -top check
flatten
opt -fast
wreduce
opt_clean
techmap
opt -fast
aigmap
opt_clean
write_aiger $dir/check.aig
YS
result=FAIL
note="build failed"
start=$(date +%s)
if yosys -q -l "$dir/build.log" "$dir/build.ys" > /dev/null 2>&1; then
  timeout "$limit" yosys-abc -c "read_aiger $dir/check.aig; &get; &cec -m -v" > "$dir/abc.log" 2>&1
  status=$?
  if [ "$status" = 124 ]; then
    note="no result after $limit s"
  elif grep -q "^Networks are equivalent" "$dir/abc.log"; then
    result=PASS
    note="proved"
  elif grep -q "NOT EQUIVALENT" "$dir/abc.log"; then
    note="counterexample"
  else
    note="undecided"
  fi
fi
echo "halfband:   $result $name ($note, $(( $(date +%s) - start )) s)"
SH
  chmod +x "$proof/prove.sh"

  limit=${PROOF_LIMIT:-600}
  count=$(ls "$proof/checks" | wc -l)
  echo "halfband: proving $count checks, 4 at a time, each limited to $limit s"
  start=$(date +%s)
  ls "$proof/checks" | sed 's/\.sv$//' \
    | xargs -P 4 -I{} "$proof/prove.sh" "$proof" {} "$limit" | tee "$proof/results.log"
  passed=$(grep -c ' PASS ' "$proof/results.log" || true)
  echo "halfband: $passed of $count checks proved in $(( $(date +%s) - start )) s"
  proof_result=FAIL
  if [ "$count" -gt 0 ] && [ "$passed" = "$count" ]; then
    proof_result=PASS
  fi
fi

echo "halfband: simulation $sim_result, proof $proof_result"
if [ "$sim_result" = PASS ] && { [ "$proof_result" = PASS ] || [ "$sim_only" = 1 ]; }; then
  echo "halfband: PASS"
  exit 0
fi
echo "halfband: FAIL"
exit 1
