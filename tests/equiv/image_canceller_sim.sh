#!/bin/bash
# Image canceller simulation against release 1.0
#
# usage: tests/equiv/image_canceller_sim.sh [--fault] [--taps "1 2 3"] [--seed N]
set -euo pipefail

fault=0
taps="1 2 3"
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --taps) taps=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) echo "usage: $0 [--fault] [--taps \"1 2 3\"] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done

work=build/equiv/image_canceller/sim
[ $fault = 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work"

# take the 1.0 module under its own name
echo "taking hfe_image_canceller from release 1.0 (9e9d2d9)"
git show 9e9d2d9:rtl/hfe_image_canceller.sv \
  | sed 's/^module hfe_image_canceller /module hfe_image_canceller_v10 /' > "$work/reference.sv"
cp rtl/hfe_image_canceller.sv "$work/unit.sv"

# give the 1.0 module the update gating of the specification, which the unit has: the STEP
# held in the cycle of the shift gates the tap update, not the STEP of the cycle before
gating_old="      update <= out_valid \&\& phase \&\& (step_shift != '0);"
if [ "$(grep -cxF "      update <= out_valid && phase && (step_shift != '0);" "$work/reference.sv")" != 1 ] \
  || [ "$(grep -cxF "      step_update <= update;" "$work/reference.sv")" != 1 ]; then
  echo "FAIL: the update gating of release 1.0 is not where expected"
  exit 1
fi
sed -i -e "s/^$gating_old\$/      update <= out_valid \&\& phase;/" \
  -e "s/^      step_update <= update;\$/      step_update <= update \&\& (step_shift != '0);/" "$work/reference.sv"
echo "gave the 1.0 module the update gating of the specification"

# plant the fault in the rounding half
if [ $fault = 1 ]; then
  rounding="(SUM_WIDTH'(1) << 16) - (SUM_WIDTH'(1) << 26)"
  if [ "$(grep -cF "$rounding" "$work/unit.sv")" != 1 ]; then
    echo "FAIL: the fault site is not in rtl/hfe_image_canceller.sv"
    exit 1
  fi
  sed -i "s/(SUM_WIDTH'(1) << 16) - (SUM_WIDTH'(1) << 26)/(SUM_WIDTH'(1) << 15) - (SUM_WIDTH'(1) << 26)/" "$work/unit.sv"
  echo "planted a fault: rounding half moved from bit 16 to bit 15"
fi

# build one simulator for each tap count
for count in $taps; do
  echo "building TAPS = $count"
  verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -GTAPS="$count" --top-module image_canceller_tb -Mdir "$work/taps$count" -o sim \
    tests/equiv/image_canceller_tb.sv "$work/reference.sv" "$work/unit.sv" \
    rtl/hfe_clock_gate.sv sim/ICGx2_ASAP7_75t_L.v > "$work/build_taps$count.log" 2>&1 &
done
wait

# run them
failed=0
for count in $taps; do
  echo "simulating TAPS = $count"
  if ! "$work/taps$count/sim" +verilator+seed+"$seed" | tee "$work/taps$count.log" | grep -v '^- '; then
    failed=1
  fi
  grep -qx "PASS" "$work/taps$count.log" || failed=1
done

if [ $failed = 0 ]; then
  echo "PASS: 1.0 and rtl/hfe_image_canceller.sv agree in every cycle for TAPS = $taps"
  exit 0
fi
echo "FAIL: outputs differ or a run did not finish"
exit 1
