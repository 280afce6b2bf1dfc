#!/usr/bin/env bash
# Measurement scripts on good and broken databases

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$repository/build/flow/results/asap7/hfe/base/4_cts.odb}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/measure_scripts_test.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
measure=$repository/scripts/measure.sh

# Two sessions run at a time, so each gets two threads.
export MEASURE_THREADS=2

if [ ! -f "$database" ]; then
  echo "measure_scripts_test: cannot read $database"
  exit 1
fi
echo "measure_scripts_test: database $database"

# Break copies of the database, one way each
cat > "$scratch/break.tcl" <<'EOF'
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
switch $::env(BREAK_CASE) {
  slvt {
    # swap every RVT cell for its SLVT twin
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if { [regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_SL twin] } {
        $inst swapMaster [$db findMaster $twin]
      }
    }
  }
  hold_pile {
    # add hold buffers and delay cells, unconnected
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set delay [$db findMaster HB1xp67_ASAP7_75t_R]
    for { set index 0 } { $index < 10000 } { incr index } {
      odb::dbInst_create $block $buffer hold[expr { 900000 + $index }]
    }
    for { set index 0 } { $index < 5000 } { incr index } {
      odb::dbInst_create $block $delay test_delay_$index
    }
  }
  unplaced {
    # unplace one logic cell
    foreach inst [$block getInsts] {
      if { [string match BUF* [[$inst getMaster] getName]] } {
        $inst setPlacementStatus NONE
        puts "unplaced [$inst getName]"
        break
      }
    }
  }
  clock_sink {
    # disconnect an SRAM's clock pin
    set inst [$block findInst u_snapshot.u_bank_3.u_macro]
    [$inst findITerm clk] disconnect
  }
  cfg_late {
    # Delay the clk_cfg tree by a chain of buffers at its root. The chain drives every
    # load of the root net, so every clk_cfg sink arrives later by the chain's delay.
    set root [$block findNet cfg_clock]
    set loads {}
    foreach iterm [$root getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads $iterm
      }
    }
    set box [[[$root getFirstOutput] getInst] getBBox]
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set net $root
    for { set index 0 } { $index < 8 } { incr index } {
      set buffer [odb::dbInst_create $block $master test_cfg_late_$index]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block test_cfg_late_$index]
      [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    puts "delayed [llength $loads] loads of cfg_clock by 8 buffers"
  }
  no_hold_buffers {
    # Take out every hold buffer and join its output net to its input net. A chain of them
    # collapses one buffer at a time.
    set removed 0
    foreach inst [$block getInsts] {
      if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      odb::dbNet_destroy $output
      incr removed
    }
    puts "removed $removed hold buffers"
  }
}
write_db $::env(BREAK_TARGET)
EOF

echo "measure_scripts_test: breaking copies"
for case in slvt hold_pile unplaced clock_sink cfg_late no_hold_buffers; do
  if ! BREAK_SOURCE=$database BREAK_CASE=$case BREAK_TARGET=$scratch/$case.odb \
      openroad -no_splash -no_init -exit "$scratch/break.tcl" > "$scratch/break_$case.log" 2>&1 \
      || [ ! -f "$scratch/$case.odb" ]; then
    echo "measure_scripts_test: could not break the database for $case"
    tail -5 "$scratch/break_$case.log"
    exit 1
  fi
  echo "measure_scripts_test: $case: $(grep -E '^(unplaced|removed|delayed)' "$scratch/break_$case.log" || echo written)"
done

# run one measurement and keep its exit status beside its log
run() {
  local log=$1
  shift
  "$measure" "$@" > "$log" 2>&1
  echo $? > "$log.status"
}

# check one run's exit status, verdict and, for a failure, its reason
status=0
expect() {
  local label=$1 want=$2 log=$3 reason=${4:-}
  local verdict code
  verdict=$(tail -n 1 "$log")
  code=$(cat "$log.status")
  if [ "$want" = PASS ] && { [ "$code" -ne 0 ] || [[ $verdict != "PASS "* ]]; }; then
    echo "measure_scripts_test: $label: expected a pass, got status $code: $verdict"
    status=1
  elif [ "$want" = FAIL ] && { [ "$code" -eq 0 ] || [[ $verdict != "FAIL "* ]] || [[ $verdict != *"$reason"* ]]; }; then
    echo "measure_scripts_test: $label: expected a failure with '$reason', got status $code: $verdict"
    status=1
  else
    echo "measure_scripts_test: $label: $verdict"
  fi
}

# database scripts
for script in hold_buffers vt_mix utilization; do
  run "$scratch/$script.log" $script "$database"
  expect "$script on the database" PASS "$scratch/$script.log"
done
run "$scratch/hold_pile.log" hold_buffers "$scratch/hold_pile.odb"
expect "hold_buffers with 15,000 more hold cells" FAIL "$scratch/hold_pile.log" "hold cells are"
run "$scratch/slvt.log" vt_mix "$scratch/slvt.odb"
expect "vt_mix with RVT swapped to SLVT" FAIL "$scratch/slvt.log" "SLVT is"
run "$scratch/unplaced.log" utilization "$scratch/unplaced.odb"
expect "utilization with an unplaced cell" FAIL "$scratch/unplaced.log" "1 instances unplaced"
run "$scratch/limit.log" utilization "$database" limit=50
expect "utilization with a 50% limit" FAIL "$scratch/limit.log" "over 50%"


# start the timing sessions, two at a time
echo "measure_scripts_test: timing sessions started"
run "$scratch/clock_base.log" clock_report "$database" corner=TT &
run "$scratch/clock_sink.log" clock_report "$scratch/clock_sink.odb" corner=TT &
wait
run "$scratch/clock_late.log" clock_report "$scratch/cfg_late.odb" corner=TT
echo "measure_scripts_test: clock reports done"
run "$scratch/hold_base.log" hold_tt "$database" corner=TT mode=func &
run "$scratch/hold_bypass.log" hold_tt "$scratch/no_hold_buffers.odb" corner=TT mode=func &

# Clock tree: the disconnected SRAM clock pin must fail on its own account, whatever the
# tree's figures give.
grep -A6 '^domain' "$scratch/clock_base.log" | sed 's/^/  /'
echo "measure_scripts_test: clock_report on the database: $(tail -n 1 "$scratch/clock_base.log")"
if ! grep -qE '^(PASS|FAIL) clock_report_TT' "$scratch/clock_base.log"; then
  echo "measure_scripts_test: clock_report gave no verdict on the database"
  status=1
fi
if grep -q "no functional clock" "$scratch/clock_base.log"; then
  echo "measure_scripts_test: the database already has an unclocked sink, so the broken case proves nothing"
  status=1
fi
expect "clock_report with an SRAM clock pin disconnected" FAIL "$scratch/clock_sink.log" "no functional clock"
grep '^  no clock:' "$scratch/clock_sink.log" | head -3
base_balance=$(sed -n 's/^clk_cfg - clk_core mean flop arrival: \(-\?[0-9.]*\) ps.*/\1/p' "$scratch/clock_base.log")
if [ -z "$base_balance" ] || ! awk -v gap="$base_balance" 'BEGIN { exit !(gap <= 30 && gap >= -30) }'; then
  echo "measure_scripts_test: the database's clk_cfg balance reads '${base_balance}', so the late clk_cfg case proves nothing"
  status=1
fi
expect "clock_report with the clk_cfg tree delayed by 8 buffers" FAIL "$scratch/clock_late.log" "clk_cfg is"
grep '^clk_cfg - clk_core' "$scratch/clock_late.log"

# Hold at TT: without its hold buffers the design must miss hold at more endpoints.
wait
echo "measure_scripts_test: hold_tt on the database: $(tail -n 1 "$scratch/hold_base.log")"
expect "hold_tt without hold buffers" FAIL "$scratch/hold_bypass.log" "endpoints miss hold"
base_misses=$(sed -n 's/^FAIL hold_tt_func: \([0-9]*\) endpoints miss hold.*/\1/p' "$scratch/hold_base.log")
bypass_misses=$(sed -n 's/^FAIL hold_tt_func: \([0-9]*\) endpoints miss hold.*/\1/p' "$scratch/hold_bypass.log")
if [ -n "$base_misses" ] && [ "${bypass_misses:-0}" -le "$base_misses" ]; then
  echo "measure_scripts_test: without hold buffers $bypass_misses endpoints miss hold, no more than the $base_misses of the database"
  status=1
fi
if ! grep -qE '^(PASS|FAIL) hold_tt_func' "$scratch/hold_base.log"; then
  echo "measure_scripts_test: hold_tt gave no verdict on the database"
  tail -5 "$scratch/hold_base.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "measure_scripts_test: all cases as expected"
else
  echo "measure_scripts_test: FAILED"
fi
exit $status
