#!/bin/bash
# Frequency detector equivalence against release 1.0
#
# usage: tests/equiv/freq_detector.sh [--fault] [--sim-only]
#   --fault     checks a copy of the new module with one rounding constant
#               changed, and must then fail
#   --sim-only  runs the module simulation and skips the proof
# PROOF_TIMEOUT (seconds, default 2400) bounds every proof partition. A
# partition that times out fails the run.
set -euo pipefail

fault=0
proof=1
for argument in "$@"; do
  case "$argument" in
    --fault) fault=1 ;;
    --sim-only) proof=0 ;;
    *) echo "unknown option $argument" >&2; exit 2 ;;
  esac
done

release=9e9d2d9
work=build/equiv/freq_detector
proof_timeout=${PROOF_TIMEOUT:-2400}
rm -rf "$work"
mkdir -p "$work"

# take the 1.0 module under its own name
echo "reading hfe_freq_detector from release $release"
git show "$release:rtl/hfe_freq_detector.sv" \
  | sed 's/^module hfe_freq_detector (/module hfe_freq_detector_v10 (/' > "$work/hfe_freq_detector_v10.sv"
grep -q '^module hfe_freq_detector_v10 (' "$work/hfe_freq_detector_v10.sv"

# plant the fault in a copy of the new module
design=rtl/hfe_freq_detector.sv
if [ "$fault" = 1 ]; then
  design=$work/hfe_freq_detector_fault.sv
  sed "0,/TREE_WIDTH'(64)/s//TREE_WIDTH'(65)/" rtl/hfe_freq_detector.sv > "$design"
  if cmp -s rtl/hfe_freq_detector.sv "$design"; then
    echo "FAIL: the fault could not be planted"
    exit 1
  fi
  echo "planted fault: square rounding constant 64 changed to 65"
fi
design=$(readlink -f "$design")
golden=$(readlink -f "$work/hfe_freq_detector_v10.sv")
bench=$(readlink -f tests/equiv/freq_detector_tb.sv)

# simulate both modules side by side
echo "building the module simulation"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module freq_detector_tb -Mdir "$work/sim" \
  "$bench" "$golden" "$design" > "$work/sim_build.log" 2>&1 \
  || { tail -20 "$work/sim_build.log"; exit 1; }
echo "running the module simulation"
"$work/sim/Vfreq_detector_tb" | tee "$work/sim.log" | grep -v '^- '
sim_result=fail
if grep -qx PASS "$work/sim.log"; then
  sim_result=pass
fi
echo "simulation: $sim_result"

if [ "$proof" = 0 ]; then
  [ "$sim_result" = pass ]
  exit
fi

# prove the ports equal partition by partition
# Registers and nets of the same name and content are matched. The row and
# tree nets share names with 1.0 but not content, so they stay unmatched.
cat > "$work/freq_detector.eqy" <<EOF
[gold]
read_slang $golden
rename hfe_freq_detector_v10 hfe_freq_detector
prep -flatten -top hfe_freq_detector
memory_map
opt_clean

[gate]
read_slang $design
prep -flatten -top hfe_freq_detector
memory_map
opt_clean

[match *]
gold-nomatch *_rows
gold-nomatch *_tree
gold-nomatch leading_one
gold-match *

[strategy sby]
use sby
depth 3
engine smtbmc yices
timeout $proof_timeout
EOF
echo "running eqy, every partition limited to $proof_timeout s"
proof_result=fail
if eqy -f "$work/freq_detector.eqy" -d "$work/eqy" -j "$(nproc)" > "$work/eqy.log" 2>&1; then
  proof_result=pass
fi
grep -c 'Proved equivalence' "$work/eqy.log" | sed 's/^/partitions proved: /'
grep -E 'Could not prove|Failed to prove|timeout' "$work/eqy.log" | head -20 || true
echo "proof: $proof_result"

if [ "$sim_result" = pass ] && [ "$proof_result" = pass ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
