#!/usr/bin/env bash
# usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT [THREADS]
# The process antenna rules (cumulative metal and via area over gate area) on a layout's GDS, with the metal
# and gates inside the SRAMs, under the stricter reading: a driver or diode protects a gate only from the
# metal layer that joins it. The kit's own antenna deck counts a diode joined through any layer, so it
# passes nets that break the rule at a lower layer, and the flow's antenna check does not see inside the
# macros. The stricter deck is made at run time from the kit's, in OUT, and never kept in the project.
# Every item that the deck reports fails the check; each is listed with its rule, place and ratio.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
gds=${1:?usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT [THREADS]}
top=${2:?usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT [THREADS]}
out=${3:?usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT [THREADS]}
threads=${4:-4}

fail() {
  echo "FAIL  stricter antenna check: $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "no GDS at $gds"
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# the three edits: no diode flag, the diode layer beside each layer's metal, and a layer's ratio counted
# only where no diode of over 0.16 um2 is joined at that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the deck would run the kit's reading under this check's name
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the kit's antenna deck has changed: '$pattern' not made"
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$(realpath "$out")/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$(realpath "$out")/deck.log" > "$out/klayout.log" 2>&1 \
  || fail "klayout exited $?, see $out/klayout.log"
echo "stricter antenna deck on $gds ($top): $(( $(date +%s) - start )) s"
grep -q "Loading database to memory is complete" "$out/klayout.log" || fail "the deck did not read the layout, see $out/klayout.log"
python3 "$root/scripts/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
