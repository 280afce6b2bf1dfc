#!/bin/bash
# Image canceller equivalence against release 1.0
#
# usage: tests/equiv/image_canceller.sh [--fault] [--taps N] [--timeout SECONDS]
set -euo pipefail

fault=0
taps=1
timeout=2400
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --taps) taps=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    *) echo "usage: $0 [--fault] [--taps N] [--timeout SECONDS]" >&2; exit 2 ;;
  esac
  shift
done

work=build/equiv/image_canceller/proof_taps$taps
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

# check that both modules gate the taps alike
gate_block() {
  sed -n '/hfe_clock_gate u_tap_gate (/,/);/p' "$1"
}
if ! diff <(gate_block "$work/reference.sv") <(gate_block "$work/unit.sv") > /dev/null; then
  echo "FAIL: u_tap_gate differs from 1.0"
  exit 1
fi
echo "u_tap_gate instance matches 1.0"

# turn the gated tap clock into an enable in both modules
# The solver steps every flop on every cycle, so the gate (enable or test
# enable, latched while the clock is low) is written as the flop enable.
for design in reference unit; do
  python3 - "$work/$design.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
gated = "always_ff @(posedge tap_clk) begin"
if text.count(gated) != 1:
    sys.exit(f"{path}: expected one register block on tap_clk")
text = text.replace(gated, "always_ff @(posedge clk) if (step_update | reset | scan_en) begin")
open(path, "w").write(text)
PY
done

cat > "$work/clock_gate.sv" <<'EOF'
module hfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
EOF

# write the eqy job
# Registers keep their 1.0 names, so eqy cuts the design at them. The product
# and correlation trees differ in structure, so their words are left unmatched.
cat > "$work/image_canceller.eqy" <<EOF
[options]

[gold]
read_slang -G TAPS=$taps --top hfe_image_canceller_v10 reference.sv clock_gate.sv
rename hfe_image_canceller_v10 hfe_image_canceller
prep -flatten -top hfe_image_canceller
memory_map
opt_clean

[gate]
read_slang -G TAPS=$taps --top hfe_image_canceller unit.sv clock_gate.sv
prep -flatten -top hfe_image_canceller
memory_map
opt_clean

[match *]
gold-nomatch *rows_*
gold-nomatch *tree_*
gold-nomatch *pair_*
gold-nomatch *correlation_*_sum*
gold-nomatch *correlation_*_carry*
gate-nomatch *rows_*
gate-nomatch *tree_*
gate-nomatch *pair_*
gate-nomatch *correlation_*_sum*
gate-nomatch *correlation_*_carry*

[strategy quick]
use sat
depth 4
timeout 60

[strategy deep]
use sby
engine smtbmc yices
depth 4
timeout $timeout
EOF

# run the proof
echo "running eqy at TAPS = $taps (each hard partition gets up to $timeout s)"
start=$(date +%s)
status=0
(cd "$work" && eqy -f image_canceller.eqy -d eqy -j "$(nproc)") > "$work/eqy.log" 2>&1 || status=$?
grep -E "Failed to prove|Could not prove|DONE" "$work/eqy.log" | sed 's/^EQY *[0-9:]* *//' || true
proved=$(grep -c "Successfully proved equivalence of partition" "$work/eqy.log" || true)
echo "$proved partitions proved in $(( $(date +%s) - start )) s"

if [ $status = 0 ] && grep -q "DONE (PASS" "$work/eqy.log"; then
  echo "PASS: rtl/hfe_image_canceller.sv equals release 1.0 at TAPS = $taps"
  exit 0
fi
if grep -rqs "partitions not equivalent" "$work/eqy"/strategies/*/*/run.log "$work/eqy.log"; then
  echo "FAIL: counterexample found, see $work/eqy"
else
  echo "FAIL: proof not finished (timeout or unknown), see $work/eqy"
fi
exit 1
