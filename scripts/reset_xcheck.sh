#!/usr/bin/env bash
# Four-state reset check in Icarus

# usage: scripts/reset_xcheck.sh [--fault [gates|wait]] [--work DIR]
# A fault is planted in a scratch copy of the RTL, and the check must then fail.
# With gates (the default), the clock gate enables lose their reset term. With
# wait, the register file's reset no longer clears fetch_wait.
set -euo pipefail
cd "$(dirname "$0")/.."

fault=""
work=build/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      fault=gates
      if [ "${2:-}" = gates ] || [ "${2:-}" = wait ]; then
        fault=$2
        shift
      fi
      ;;
    --work)
      work=${2:?--work needs a folder}
      shift
      ;;
    *)
      echo "reset_xcheck: unknown option $1" >&2
      exit 2
      ;;
  esac
  shift
done

mkdir -p "$work"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# plant the fault in a copy
if [ -n "$fault" ]; then
  mkdir -p "$work/rtl"
  cp $rtl "$work/rtl/"
  if [ "$fault" = gates ]; then
    sed -i 's/(update | reset)/(update)/; s/reset | ~loop_enable | error_valid/~loop_enable | error_valid/' "$work/rtl/hfe_image_canceller.sv" "$work/rtl/hfe_loop_filter.sv"
    sed -i 's/assign gate_enable = .*/assign gate_enable = write;/' "$work/rtl/hfe_regs.sv"
    echo "reset_xcheck: clock gate reset terms removed in $work/rtl"
  else
    line="      fetch_wait <= 1'b0;"
    if [ "$(grep -cxF "$line" "$work/rtl/hfe_regs.sv")" != 1 ]; then
      echo "reset_xcheck: the reset of fetch_wait is not found once in hfe_regs.sv"
      exit 2
    fi
    sed -i "s/^${line}\$/      ;/" "$work/rtl/hfe_regs.sv"
    if grep -qxF "$line" "$work/rtl/hfe_regs.sv"; then
      echo "reset_xcheck: the fault was not planted"
      exit 2
    fi
    echo "reset_xcheck: reset of fetch_wait removed in $work/rtl/hfe_regs.sv"
  fi
  rtl=$(for file in $rtl; do echo "$work/rtl/$(basename "$file")"; done)
fi

# build and run
echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv $rtl sim/*.v 2> "$work/compile.log" || { cat "$work/compile.log"; exit 1; }
echo "reset_xcheck: simulating"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^xcheck: PASS$' "$work/xcheck.log"
