#!/usr/bin/env bash
# usage: eco/metal.sh NAME START THREADS VARIANT
# Metal-only ECO NAME on the finished flow variant START (its 6_final.odb), into the flow variant VARIANT:
# patched copy, synthesis with the frozen settings, the difference mapped onto the layout's spare cells,
# the changed nets routed with every other wire held, then the flow's final report and GDS.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
name=${1:?usage: eco/metal.sh NAME START THREADS VARIANT}
start=${2:?usage: eco/metal.sh NAME START THREADS VARIANT}
threads=${3:?usage: eco/metal.sh NAME START THREADS VARIANT}
variant=${4:?usage: eco/metal.sh NAME START THREADS VARIANT}
flow=build/flow
start_results=$flow/results/ihp-sg13g2/vdll/$start
results=$flow/results/ihp-sg13g2/vdll/$variant
logs=$flow/logs/ihp-sg13g2/vdll/$variant
reports=$flow/reports/ihp-sg13g2/vdll/$variant
work=build/eco/$variant
copy=build/eco/$name/source
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "ECO FAIL: $*"
  exit 1
}

[ -s "$start_results/6_final.odb" ] || fail "no finished database in $start_results"
bash eco/apply.sh "$name"

# the stage is run again only when one of its inputs changes
stamp=$( (cat "$copy"/rtl/*.sv eco/metal.sh eco/spare_map.py eco/cone_copy.py eco/netlist.py eco/prove_matches.py \
  eco/dump.tcl eco/metal_edit.tcl eco/metal_timing.tcl eco/metal_route.tcl eco/metal_neighbours.py eco/metal_except.py eco/metal_diodes.py \
  "eco/$name/registers.txt" flow/config.mk flow/vdll12/config.mk; \
  sha256sum < "$start_results/6_final.odb"; echo "$threads") | sha256sum | cut -c1-16)
if [ -f "$work/stage.stamp" ] && [ "$(cat "$work/stage.stamp")" = "$stamp" ] && [ -s "$results/6_final.gds" ]; then
  echo "eco: $results is up to date"
  exit 0
fi
rm -f "$work/stage.stamp"

# synthesis of the patched RTL with the frozen settings
for kind in results logs reports objects; do
  rm -rf "$flow/$kind/ihp-sg13g2/vdll/$variant"
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$copy/design.json")
make --no-print-directory orfs-synth FLOW_VARIANT="$variant" NUM_CORES="$threads" VERILOG_FILES="$files"
[ -s "$results/1_2_yosys.v" ] || fail "no synthesized netlist for $variant"

# the difference on spare cells
rm -rf "$work"
mkdir -p "$work" "$reports" "$logs"
DUMP_ODB=$start_results/6_final.odb DUMP_OUT=$work/start.tsv openroad -no_init -exit eco/dump.tcl > "$work/dump.log" 2>&1 \
  || fail "the start database could not be read, see $work/dump.log"
python3 eco/spare_map.py --old "$start_results/1_2_yosys.v" --new "$results/1_2_yosys.v" --dump "$work/start.tsv" \
  --registers "eco/$name/registers.txt" --chains "$start_results/scan_chains.txt" --liberty "$liberty" \
  --prefix "eco_$name" --tcl "$work/edits.tcl" --nets-out "$work/nets.txt" --endpoints-out "$work/endpoints.txt" \
  --report "$reports/eco_spares.txt"

# reconnection, the change's timing before routing, then the changed nets routed alone
# Held nets with wiring within 0.5 um of a used spare's pin are laid out again from the first round, as long
# as they have no wiring on Metal5. Where a held net still blocks a changed one, that net is laid out again
# in the next round; where a changed net breaks an antenna rule, the free spare diode nearest to each of its
# violating gates joins it in the next round.
neighbours=$work/neighbours.txt
diodes=$work/diodes.tcl
: > "$neighbours"
: > "$diodes"
for round in 1 2 3 4 5; do
  METAL_START=$start_results/6_final.odb METAL_EDITS=$work/edits.tcl METAL_NETS=$work/nets.txt \
    METAL_CLEARANCE=0.5 METAL_NEIGHBOURS=$neighbours METAL_DIODES=$diodes METAL_ROUTED=$work/routed.txt METAL_UPPER=$work/upper.txt METAL_PATCHED=$work/patched.odb \
    openroad -no_init -exit eco/metal_edit.tcl > "$logs/6_0_metal_edit_$round.log" 2>&1 \
    || fail "the reconnection failed, see $logs/6_0_metal_edit_$round.log"

  if [ "$round" = 1 ]; then
    # the changed nets that lose wiring on Metal5 are exactly the sign-off configuration's frozen exceptions
    python3 eco/metal_except.py "$work/upper.txt" "signoff/$variant.toml" \
      || fail "the [frozen] exceptions of signoff/$variant.toml are not the nets in $work/upper.txt"

    for corner in slow fast; do
      margin=$([ "$corner" = slow ] && echo 0.2 || echo 0.0)
      FLOW_SCAN_PATHS=1 METAL_CORNER=$corner METAL_MARGIN=$margin METAL_ODB=$work/patched.odb \
        METAL_ENDPOINTS=$work/endpoints.txt FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -exit \
        eco/metal_timing.tcl > "$logs/6_0_metal_timing_$corner.log" 2>&1 \
        || fail "the change misses timing, see $logs/6_0_metal_timing_$corner.log"
    done
  fi

  rm -rf "$work/route"
  if METAL_ODB=$work/patched.odb METAL_NETS=$work/routed.txt METAL_OUT=$work/route METAL_THREADS=$threads \
    METAL_MAX_LAYER=Metal4 DETAILED_ROUTE_END_ITERATION=8 openroad -no_init -exit eco/metal_route.tcl \
    > "$logs/6_0_metal_route_$round.log" 2>&1; then
    break
  fi
  # each round's reports are kept for the record
  mkdir -p "$work/round_$round"
  cp -f "$work"/route/*.rpt "$work/round_$round/" 2>/dev/null || true
  [ "$round" != 5 ] || fail "violations remain after five rounds, see $logs/6_0_metal_route_$round.log"
  if grep -q "break an antenna rule" "$logs/6_0_metal_route_$round.log"; then
    python3 eco/metal_diodes.py "$work/route/metal_antenna.rpt" "$work/start.tsv" "$work/edits.tcl" "$diodes" \
      || fail "no spare diode for the antenna violations, see $work/route/metal_antenna.rpt"
  elif grep -q "routing violations remain" "$logs/6_0_metal_route_$round.log"; then
    python3 eco/metal_neighbours.py "$work/route/metal_route_drc.rpt" "$work/routed.txt" "$neighbours" \
      || fail "the violations are not against held nets, see $work/route/metal_route_drc.rpt"
  else
    fail "the routing of the changed nets failed, see $logs/6_0_metal_route_$round.log"
  fi
done
[ -s "$work/route/6_1_fill.odb" ] || fail "eco/metal_route.tcl wrote no 6_1_fill.odb"

# the change's own count of nets whose wiring changes: the nets routed in the last round and the tie nets
# that lost their wire
routed_count=$(grep -c . "$work/routed.txt")
emptied_count=$(sed -n 's/.* \([0-9]*\) tie nets emptied$/\1/p' "$logs/6_0_metal_edit_$round.log")
[ -n "$emptied_count" ] || fail "no count of emptied tie nets in $logs/6_0_metal_edit_$round.log"
echo "eco: held nets laid out again after the first round: $(grep -c . "$neighbours" || true)"
echo "eco: nets with new wiring: $routed_count routed in round $round and $emptied_count emptied tie nets, $((routed_count + emptied_count)) in all" \
  | tee "$reports/eco_size.txt"

# the flow's final report and GDS on the new database
mkdir -p "$flow/objects/ihp-sg13g2/vdll/$variant"
cp -a "$flow/objects/ihp-sg13g2/vdll/$start/." "$flow/objects/ihp-sg13g2/vdll/$variant/"
for file in 3_place.odb 3_place.sdc 5_route.sdc clock_period.txt scan_chains.txt; do
  cp -a "$start_results/$file" "$results/"
done
cp "$work/route/6_1_fill.odb" "$results/6_1_fill.odb"
cp "$start_results/6_1_fill.sdc" "$results/6_1_fill.sdc"
make --no-print-directory orfs-do-6_final.sdc orfs-do-6_report FLOW_VARIANT="$variant" NUM_CORES="$threads"
if grep -E "RCX-0114|ODB-0395|\[ERROR" "$logs/6_report.log"; then
  fail "the final report of $variant found an open net or an error, see $logs/6_report.log"
fi
make --no-print-directory orfs-do-gds FLOW_VARIANT="$variant" NUM_CORES="$threads"
[ -s "$results/6_final.gds" ] || fail "no GDS for $variant"
echo "$stamp" > "$work/stage.stamp"
