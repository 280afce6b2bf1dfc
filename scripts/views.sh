#!/usr/bin/env bash
# Hand-off views of the routed block

set -uo pipefail

fail() {
  echo "FAIL views: $*"
  exit 1
}

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
[ -n "${HFE_ORFS:-}" ] || fail "HFE_ORFS must hold the Makefile's ORFS command"
results=$(realpath -ms "${HFE_RESULTS:-build/flow/results/asap7/hfe/base}")
views=$(realpath -ms "${HFE_VIEWS:-build/views}")
start=$SECONDS

# check the routed design
for file in 6_final.odb 6_final.spef 6_final.gds; do
  [ -f "$results/$file" ] || fail "no $file in $results"
done

# clear the views of an earlier run
mkdir -p "$views" || fail "cannot make $views"
rm -f "$views"/hfe* "$views"/*.sdc "$views"/MANIFEST

# Write each corner and mode in a session of its own. With several corners
# loaded every model takes the slow corner's delays, and a mode's constraints
# cannot be taken back for the next one.
for mode in func shift; do
  for corner in SS TT FF; do
    echo "=== views: $mode mode at $corner"
    settings=$(printf '%q ' RUN_SCRIPT="$repository/flow/views.tcl" RUN_LOG_NAME_STEM="views_${mode}_$corner" \
      VIEW_CORNER="$corner" VIEW_MODE="$mode" VIEW_OUTPUT="$views")
    eval "$HFE_ORFS run $settings" || fail "the $mode session at $corner stopped"
    [ -s "$views/hfe_${mode}_$corner.lib" ] || fail "the $mode session at $corner wrote no model"
  done
done

# copy the parasitics and the layout
echo "=== views: copying the SPEF and the GDS"
cp "$results/6_final.spef" "$views/hfe.spef" || fail "cannot copy the SPEF"
cp "$results/6_final.gds" "$views/hfe.gds" || fail "cannot copy the GDS"

# compare the models with the flat block
echo "=== views: checking the models"
bash scripts/check_models.sh "$views" "$results/6_final.odb" "$results/6_final.spef" \
  || fail "the models do not match the flat block"

# list what was delivered
echo "=== views: writing the manifest"
python3 scripts/views_manifest.py --views "$views" --database "$results/6_final.odb" || fail "no manifest"
echo "views: $(( (SECONDS - start) / 60 )) min"
echo "PASS views: $views"
