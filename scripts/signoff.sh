#!/usr/bin/env bash
# usage: scripts/signoff.sh RESULTS_DIR VARIANT [CONFIGURATION]
# Runs the sign-off command on the finished layout, then the project's own checks. Every check runs even
# when an earlier one fails, and the script exits non-zero if any of them failed. The configuration is
# signoff/vdll.toml unless given.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
results=${1:?usage: scripts/signoff.sh RESULTS_DIR VARIANT}
variant=${2:?usage: scripts/signoff.sh RESULTS_DIR VARIANT}
config=${3:-signoff/vdll.toml}
name=$(basename "$config" .toml)
signoff_out=build/signoff/$name
if [ "$name" = vdll ]; then
  own=build/signoff/own
else
  own=build/signoff/own_$name
fi
design=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' "$config")
rm -rf "$own"
mkdir -p "$own"
summary=$own/summary.txt
: > "$summary"
status=0

record() {
  local name=$1
  local code=$2
  if [ "$code" -eq 0 ]; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name (exit $code)" | tee -a "$summary"
    status=1
  fi
}

# RESET_PATHS_JUDGED=0 reports the reset assertion check without failing on it, for a layout that is only
# the start of a later ECO and no longer delivered
judged=${RESET_PATHS_JUDGED:-1}

# the process antenna rules under the stricter reading, with the metal and gates inside the SRAMs, on the
# GDS; it runs beside the other checks and is collected at the end
bash scripts/check_antenna_strict.sh "$results/6_final.gds" vdll_top "$own/antenna_strict" 2 > "$own/antenna_strict.log" 2>&1 &
antenna=$!

# feed points
# the configuration's feed points are generated from the floorplan, so they must match the layout being signed off
power=$(python3 -c 'import sys, tomllib; print(" ".join(p for p in tomllib.load(open(sys.argv[1], "rb"))["include"] if p.endswith(".power.toml")))' "$config")
POWER_ODB=$results/6_final.odb POWER_TOML=$own/feed_points.toml \
  openroad -no_init -exit scripts/power_sources.tcl > "$own/power_sources.log" 2>&1
code=$?
if [ "$code" -eq 0 ] && { [ -z "$power" ] || [ ! -f "$power" ] || ! diff -q "$own/feed_points.toml" "$power" > /dev/null; }; then
  echo "the feed points of $config (${power:-none}) differ from the layout's; see $own/feed_points.toml"
  code=1
fi
record "feed points" "$code"

# the sign-off command: exit 0 for PASS or OPEN
# SIGNOFF_ARGS passes --record, to write runs/signoff.csv from this run
signoff run "$config" -D variant="$variant" ${SIGNOFF_ARGS:-} 2>&1 | tee "$own/signoff.log"
record "signoff run" "${PIPESTATUS[0]}"

# final netlist for the scan simulation
cat > "$own/write_netlist.tcl" << EOF
read_db $results/6_final.odb
write_verilog $own/final.v
EOF
openroad -no_init -exit "$own/write_netlist.tcl" > "$own/write_netlist.log" 2>&1
record "final netlist" $?

bash scripts/scan_shift.sh "$own/final.v" "$own/scan_shift" "$results/scan_chains.txt" 2>&1 | tee "$own/scan_shift.log"
record "scan shift simulation" "${PIPESTATUS[0]}"

bash scripts/xcheck_reset.sh "$own/xcheck_reset" "$design" 2>&1 | tee "$own/xcheck_reset.log"
record "four-state reset simulation" "${PIPESTATUS[0]}"

# clock tree on the extracted layout, one corner a session
for corner in slow fast; do
  case $corner in
    slow) spef=$signoff_out/parasitics/slow_1p08V_125C.spef ;;
    fast) spef=$signoff_out/parasitics/fast_1p32V_m40C.spef ;;
  esac
  CHECK_CORNER=$corner CHECK_ODB=$signoff_out/layout/final.odb CHECK_SPEF=$spef \
    openroad -no_init -exit scripts/check_clock.tcl 2>&1 | tee "$own/clock_$corner.log"
  record "clock tree, $corner corner" "${PIPESTATUS[0]}"
done

# reset assertion into the SRAM pins and the bus slave, with preset and clear arcs, one corner a session
for corner in slow fast; do
  case $corner in
    slow) spef=$signoff_out/parasitics/slow_1p08V_125C.spef ;;
    fast) spef=$signoff_out/parasitics/fast_1p32V_m40C.spef ;;
  esac
  CHECK_CORNER=$corner CHECK_ODB=$signoff_out/layout/final.odb CHECK_SPEF=$spef \
    openroad -no_init -exit scripts/check_reset_paths.tcl > "$own/reset_paths_$corner.log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL)|^  endpoint' "$own/reset_paths_$corner.log"
  if [ "$judged" = 0 ] && [ "$code" -ne 0 ]; then
    echo "MISS  reset assertion paths, $corner corner (exit $code), reported and not judged: a start of a later ECO" \
      | tee -a "$summary"
  else
    record "reset assertion paths, $corner corner" "$code"
  fi
done

CHECK_ODB=$results/6_final.odb openroad -no_init -exit scripts/check_layout.tcl 2>&1 | tee "$own/layout.log"
record "utilization and region densities" "${PIPESTATUS[0]}"

CHECK_GDS=$results/6_final.gds "${PYTHON_EXE:-python3}" scripts/check_tm2.py 2>&1 | tee "$own/tm2.log"
record "TopMetal2" "${PIPESTATUS[0]}"

wait $antenna
code=$?
cat "$own/antenna_strict.log"
record "antenna rules, stricter reading" "$code"

echo
cat "$summary"
exit $status
