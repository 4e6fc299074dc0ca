#!/usr/bin/env bash
# usage: scripts/views.sh VARIANT [FOLDER]
# Hand-off views of a finished flow variant in FOLDER (build/views unless given), each read back and
# compared with the block's own database and timing. Exits non-zero when a view cannot be built or a
# comparison fails.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
variant=${1:?usage: scripts/views.sh VARIANT [FOLDER]}
results=build/flow/results/ihp-sg13g2/vdll/$variant
views=${2:-build/views}
work=$views/work
threads=2
export VIEWS_DIR=$views
export VIEWS_ODB=$results/6_final.odb
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
python=${PYTHON_EXE:-python3}

# the hand-off constraints are the sign-off ones, in which scan_en is held by case analysis
unset FLOW_SCAN_PATHS

for file in 6_final.odb 6_final.gds; do
  [ -s "$results/$file" ] || { echo "VIEWS FAIL: no $results/$file"; exit 1; }
done
rm -rf "$work" "$views"/vdll_top* "$views"/README.txt
mkdir -p "$work"

# a session fails on its exit code, and on any warning or error in its log
step() {
  local name=$1
  local log=$work/$1.log
  shift
  echo "views: $name ($log)"
  if ! "$@" > "$log" 2>&1; then
    echo "VIEWS FAIL: $* exited non-zero, see $log"
    exit 1
  fi
  if grep -E "^(\[(WARNING|ERROR)|(Warning|Error)( [0-9]+)?:)" "$log"; then
    echo "VIEWS FAIL: warnings or errors in $log"
    exit 1
  fi
}

# parasitics by sign-off's own extraction
if ! signoff run signoff/vdll.toml -D variant="$variant" -j "$threads" --only parasitics --out "$views/parasitics" \
    > "$work/parasitics.log" 2>&1; then
  cat "$work/parasitics.log"
  echo "VIEWS FAIL: extraction, see $work/parasitics.log"
  exit 1
fi
cp "$views/parasitics/parasitics/slow_1p08V_125C.spef" "$views/vdll_top_slow.spef"
cp "$views/parasitics/parasitics/fast_1p32V_m40C.spef" "$views/vdll_top_fast.spef"
export VIEWS_SPEF_SLOW=$views/vdll_top_slow.spef
export VIEWS_SPEF_FAST=$views/vdll_top_fast.spef

# layout, netlists and abstract
cp "$results/6_final.gds" "$views/vdll_top.gds"
step layout openroad -no_init -threads "$threads" -exit scripts/views_layout.tcl
step lef python3 scripts/views_lef.py "$work/vdll_top_abstract.lef" "$work/layout_facts.tsv" "$views/vdll_top.lef" \
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
  "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x{32,64}_c2_bm_bist.lef

# constraints, then timing models one corner a session
for mode in func shift; do
  VIEWS_MODE=$mode step "sdc_$mode" openroad -no_init -threads "$threads" -exit scripts/views_sdc.tcl
done
for corner in slow fast; do
  VIEWS_CORNER=$corner step "model_$corner" sta -no_init -threads "$threads" -exit scripts/views_model.tcl
  for analysis in early late; do
    step "liberty_${corner}_$analysis" python3 scripts/views_liberty.py "$work/vdll_top_${corner}_raw.lib" \
      "$views/vdll_top_${corner}_$analysis.lib" "$corner" "$analysis" "$work/layout_facts.tsv" "$work/arrivals_$corner.tsv"
  done
done

# read-back
for mode in func shift; do
  VIEWS_MODE=$mode step "sdc_readback_$mode" sta -no_init -threads "$threads" -exit scripts/views_sdc_readback.tcl
  if ! diff <(tail -n +3 "$views/vdll_top_$mode.sdc") "$work/vdll_top_${mode}_again.sdc" > "$work/sdc_readback_$mode.diff"; then
    echo "VIEWS FAIL: vdll_top_$mode.sdc read back and written again differs, see $work/sdc_readback_$mode.diff"
    exit 1
  fi
done
for corner in slow fast; do
  VIEWS_CORNER=$corner step "readback_$corner" openroad -no_init -threads "$threads" -exit scripts/views_readback.tcl
done
step gds "$python" scripts/views_gds.py "$views/vdll_top.gds" "$work/gds_facts.tsv"
status=0
"$python" scripts/views_compare.py "$views" | tee "$work/compare.txt" || status=1

# what was run
{
  echo "vdll_top hand-off views"
  echo
  echo "database   $results/6_final.odb, 6_final.gds"
  echo "commit     $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . 2>/dev/null || echo ', with uncommitted changes')"
  echo "command    scripts/views.sh $variant $views (make views)"
  echo "tools      openroad $(openroad -version 2>&1 | head -1 | xargs), OpenSTA $(sta -version 2>&1 | head -1),"
  echo "           klayout $("$python" -c 'import klayout; print(klayout.__version__)'), $(head -1 "$work/parasitics.log" | cut -d: -f1)"
  echo "extraction signoff run signoff/vdll.toml --only parasitics (the sign-off extraction)"
  echo
  echo "Timing models are of the functional mode, without OCV derates, and come as a pair for each corner."
  echo "vdll_top_CORNER_early.lib holds the earliest clock-to-output delays and is read for min (hold) analysis,"
  echo "vdll_top_CORNER_late.lib the latest ones for max (setup) analysis. Both carry the same setup and hold checks."
  echo "The port budgets in the constraints count from the clock pin named by -reference_pin."
  echo
  echo "files"
  (cd "$views" && sha256sum vdll_top*)
  echo
  echo "read-back"
  cat "$work/compare.txt"
} > "$views/README.txt"

if [ "$status" -ne 0 ]; then
  echo "VIEWS FAIL: read-back comparison, see $work/compare.txt"
  exit 1
fi
echo "VIEWS PASS: $views"
