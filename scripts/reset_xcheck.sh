#!/usr/bin/env bash
# Four-state reset check in Icarus

# With --fault, the clock gate enables lose their reset term in a scratch copy
# of the RTL, and the check must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/xcheck
mkdir -p "$work"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# plant the fault in a copy
if [ "${1:-}" = "--fault" ]; then
  mkdir -p "$work/rtl"
  cp $rtl "$work/rtl/"
  sed -i 's/(update | reset)/(update)/; s/reset | ~loop_enable | error_valid/~loop_enable | error_valid/' "$work/rtl/hfe_image_canceller.sv" "$work/rtl/hfe_loop_filter.sv"
  sed -i 's/assign gate_enable = .*/assign gate_enable = write;/' "$work/rtl/hfe_regs.sv"
  rtl=$(for file in $rtl; do echo "$work/rtl/$(basename "$file")"; done)
  echo "reset_xcheck: clock gate reset terms removed in $work/rtl"
fi

# build and run
echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv $rtl sim/*.v 2> "$work/compile.log" || { cat "$work/compile.log"; exit 1; }
echo "reset_xcheck: simulating"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^xcheck: PASS$' "$work/xcheck.log"
