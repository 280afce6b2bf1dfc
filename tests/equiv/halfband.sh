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

# prove equality at the ports by temporal induction
proof_result=SKIPPED
if [ "$sim_only" = 0 ]; then
  echo "halfband: equivalence proof (yosys sat, induction after 10 cycles, up to 14 steps)"
  cat > "$work/proof.ys" <<YS
read_slang $work/hfe_halfband_v10.sv $revised --top hfe_halfband_v10 --top hfe_halfband
proc
memory
opt_clean
miter -equiv -flatten -make_outputs hfe_halfband_v10 hfe_halfband miter
hierarchy -top miter
flatten
wreduce
opt
techmap
opt -fast
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean
stat
sat -verify -tempinduct -prove trigger 0 -seq 10 -maxsteps 14 -show-ports miter
YS
  # Stop the proof after PROOF_LIMIT seconds, which counts as a failure.
  limit=${PROOF_LIMIT:-2400}
  start=$(date +%s)
  proof_status=0
  timeout "$limit" yosys -q -l "$work/proof.log" "$work/proof.ys" > "$work/proof.out" 2>&1 || proof_status=$?
  if [ "$proof_status" = 124 ]; then
    echo "halfband: proof stopped after $limit s without a result"
  fi
  grep -E '^\[(base case|induction step)|proven|FAIL|TIMEOUT' "$work/proof.log" || true
  echo "halfband: proof took $(( $(date +%s) - start )) s"
  proof_result=FAIL
  if [ "$proof_status" = 0 ] && grep -q 'Induction step proven: SUCCESS' "$work/proof.log"; then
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
