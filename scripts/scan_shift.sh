#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# The input is a database or, for a planted fault, an already written netlist.
repository=$(cd "$(dirname "$0")/.." && pwd)
input=$(realpath -ms "${1:-$repository/build/flow/results/asap7/hfe/base/6_final.odb}")
output=$(realpath -ms "${2:-$repository/build/scan}")
cd "$repository"
[ -f "$input" ] || fail "no database or netlist at $input"
mkdir -p "$output" || fail "cannot make $output"
rm -f "$output"/*.log "$output/chains.args" "$output/scan_shift.vvp"

# check the tools and the kit
for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=$(ls "$liberty_folder"/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib* 2> /dev/null)
[ -n "$libraries" ] || fail "no ASAP7 Liberty files in $liberty_folder"
start=$SECONDS

# write the netlist
netlist=$output/hfe.v
case $input in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "scan_shift: writing the netlist of $input"
    rm -f "$netlist"
    SCAN_DATABASE=$input SCAN_NETLIST=$netlist \
      openroad -no_splash -exit tests/scan/write_netlist.tcl > "$output/netlist.log" 2>&1
    status=$?
    cat "$output/netlist.log"
    [ "$status" -eq 0 ] && [ -s "$netlist" ] || fail "openroad wrote no netlist (status $status)"
    ;;
  *.v)
    echo "scan_shift: reading the netlist $input"
    [ "$input" = "$netlist" ] || cp "$input" "$netlist" || fail "cannot copy $input"
    ;;
  *)
    fail "$input is neither an .odb database nor a .v netlist"
    ;;
esac

# write the cell models
echo "scan_shift: writing cell models from the typical-corner Liberty files"
python3 tests/scan/liberty_models.py "$netlist" "$output/cells.v" $libraries > "$output/models.log" 2>&1 \
  || fail "cell models: $(tail -n 1 "$output/models.log")"
cat "$output/models.log"
models=("$output/cells.v" sim/*.v)

# trace the chains
echo "scan_shift: tracing the chains from scan_out back to scan_in"
python3 tests/scan/trace_chains.py "$netlist" "${models[@]}" --plusargs "$output/chains.args" \
  > "$output/trace.log" 2>&1
status=$?
cat "$output/trace.log"
[ "$status" -eq 0 ] || fail "chain trace: $(tail -n 1 "$output/trace.log")"

# compile
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$output/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" \
  "${models[@]}" > "$output/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$output/compile.log"; fail "Icarus could not compile the netlist"; }

# simulate
# A full shift takes about three minutes; the limit only catches a hung run.
echo "scan_shift: simulating"
timeout 1800 vvp -n "$output/scan_shift.vvp" $(cat "$output/chains.args") 2>&1 | tee "$output/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out after 1800 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
echo "scan_shift: $((SECONDS - start)) s"

verdict=$(grep -E '^scan_shift_tb: (PASS|FAIL)' "$output/simulation.log" | tail -n 1)
case $verdict in
  "scan_shift_tb: PASS") echo "PASS scan_shift" ;;
  "scan_shift_tb: FAIL"*) fail "${verdict#scan_shift_tb: FAIL }" ;;
  *) fail "simulation ended without a verdict" ;;
esac
