#!/usr/bin/env bash
# Layout measurement in one OpenROAD session

set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ]; then
  echo "usage: $0 NAME DATABASE [corner=SS|TT|FF] [mode=func|shift] [spef=FILE] [limit=PERCENT] [views=FOLDER]"
  echo "NAME is one of clock_report, hold_tt, hold_buffers, vt_mix, utilization, check_models"
  exit 2
fi
name=$1
database=$2
shift 2

fail() {
  echo "FAIL $name: $*"
  exit 1
}

# check the inputs
script="$repository/scripts/$name.tcl"
[ -f "$script" ] || fail "no script $script"
[ -f "$database" ] || fail "cannot read database $database"
command -v openroad > /dev/null || fail "openroad not found"
export MEASURE_DATABASE=$database
export MEASURE_REPOSITORY=$repository

# take the settings from the command line only
unset MEASURE_CORNER MEASURE_MODE MEASURE_SPEF MEASURE_LIMIT MEASURE_LIBERTY MEASURE_VIEWS
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  case $key in
    corner | mode | limit) ;;
    views) [ -d "$value" ] || fail "no views folder $value" ;;
    spef) [ -f "$value" ] || fail "cannot read SPEF $value" ;;
    *) fail "unknown setting $setting" ;;
  esac
  export "MEASURE_${key^^}=$value"
done

# list the corner's Liberty files from the platform's templates
if [ -n "${MEASURE_CORNER:-}" ]; then
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  platform=$FLOW_HOME/platforms/asap7
  case $MEASURE_CORNER in
    SS) template=WC_NLDM_LIB_FILES_T ;;
    TT) template=TC_NLDM_LIB_FILES_T ;;
    FF) template=BC_NLDM_LIB_FILES_T ;;
    *) fail "unknown corner $MEASURE_CORNER" ;;
  esac
  cells=$(make -s --no-print-directory -f - PLATFORM_DIR="$platform" liberty <<EOF
include \$(PLATFORM_DIR)/config.mk
liberty:
	@echo \$(foreach vt,L R SL,\$(subst PLACEHOLDER,\$(vt),\$($template)))
EOF
  ) || fail "cannot read the Liberty lists of $platform/config.mk"
  [ "$(wc -w <<< "$cells")" -eq 15 ] || fail "expected 15 Liberty files for $MEASURE_CORNER, found: $cells"
  MEASURE_LIBERTY="$cells $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x64.lib"
  for file in $MEASURE_LIBERTY; do
    [ -f "$file" ] || fail "cannot read Liberty $file"
  done
  export MEASURE_LIBERTY
  export MEASURE_PLATFORM=$platform
fi

# run the session
log=$(mktemp "${TMPDIR:-/tmp}/measure_$name.XXXXXX")
trap 'rm -f "$log"' EXIT
timeout "${MEASURE_TIMEOUT:-1200}" openroad -no_splash -no_init -threads "${MEASURE_THREADS:-4}" -exit "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A crash or time-out after the verdict line still fails.
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail "timed out after ${MEASURE_TIMEOUT:-1200} s"
elif [ "$status" -ne 0 ] && [[ $verdict != FAIL* ]]; then
  fail "openroad stopped with status $status"
elif [ "$status" -eq 0 ] && [[ $verdict != PASS* ]]; then
  fail "openroad gave no verdict"
fi
exit "$status"
