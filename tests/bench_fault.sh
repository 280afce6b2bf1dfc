#!/usr/bin/env bash
# Bench against a planted reset fault

# usage: tests/bench_fault.sh [WORK]
# The reset_cfg run must pass on the RTL and fail on a copy whose register file
# keeps fetch_wait through rst_cfg_n.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/bench_fault}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
run=(+test=reset_cfg +adc_phase=0.64 +period_ns=0.941)
mkdir -p "$work"

# Build the bench as sign-off does, but compile the C++ without optimization. The bench's
# initial process becomes one C++ file of about 12 MB, which takes over ten minutes at -O1.
build_and_run() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  echo "bench_fault: building the bench on the $name RTL"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --x-assign unique --x-initial unique --output-groups 4 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module hfe_tb --Mdir "$work/$name" -o hfe_tb \
      tb/hfe_tb.sv sim/*.v "$@" > "$work/$name/build.log" 2>&1; then
    tail -n 30 "$work/$name/build.log"
    echo "bench_fault: FAIL, the $name bench did not build"
    exit 1
  fi
  echo "bench_fault: running ${run[*]} on the $name RTL"
  "$work/$name/hfe_tb" "${run[@]}" > "$work/$name/run.log" 2>&1 || true
  grep '^\[' "$work/$name/run.log" | tail -n 5
}

# run the RTL as it is
build_and_run clean $rtl
if ! grep -qx 'BENCH PASS' "$work/clean/run.log"; then
  grep '^BENCH' "$work/clean/run.log" || true
  echo "bench_fault: FAIL, the reset_cfg run does not pass on the RTL (log: $work/clean/run.log)"
  exit 1
fi
echo "bench_fault: BENCH PASS on the RTL"

# remove the reset of fetch_wait in a copy
line="      fetch_wait <= 1'b0;"
mkdir -p "$work/rtl"
cp $rtl "$work/rtl/"
if [ "$(grep -cxF "$line" "$work/rtl/hfe_regs.sv")" != 1 ]; then
  echo "bench_fault: FAIL, the reset of fetch_wait is not found once in hfe_regs.sv"
  exit 1
fi
sed -i "s/^${line}\$/      ;/" "$work/rtl/hfe_regs.sv"
if grep -qxF "$line" "$work/rtl/hfe_regs.sv" || cmp -s rtl/hfe_regs.sv "$work/rtl/hfe_regs.sv"; then
  echo "bench_fault: FAIL, the fault was not planted"
  exit 1
fi
echo "bench_fault: reset of fetch_wait removed in $work/rtl/hfe_regs.sv"
faulty=$(for file in $rtl; do echo "$work/rtl/$(basename "$file")"; done)

# run the copy, which must fail in the rounds of accesses caught by a cfg reset
build_and_run fault $faulty
caught=$(grep -E '^BENCH FAIL reset_cfg: .* after a cfg reset caught a ' "$work/fault/run.log" || true)
if [ -z "$caught" ]; then
  grep '^BENCH' "$work/fault/run.log" || true
  echo "bench_fault: FAIL, the reset_cfg run does not catch the fault (log: $work/fault/run.log)"
  exit 1
fi
echo "bench_fault: fault caught by the caught-access rounds of reset_cfg"
echo "$caught"
echo "bench_fault: PASS"
