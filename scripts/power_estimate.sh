#!/usr/bin/env bash
# usage: scripts/power_estimate.sh ODB OUTDIR [SPEF]
# The flow's power estimate of a database from the clock tree stage on (before it, the propagated clock
# of an unbuffered net gives the flip-flops' clock pins a slew far above the tree's): the netlist of the database
# runs the bench's sustained workload in a gate-level simulation, whose toggle counts (SAIF) give every
# net's activity, and OpenSTA reports the power at the typical corner with placement parasitics, or with
# the given SPEF. It writes OUTDIR/power.txt (the groups), OUTDIR/instances.tsv (each instance) and
# OUTDIR/annotation.txt (the pins that the simulation annotated), and the worst register clock-pin slew
# at that corner in OUTDIR/clock_slew.txt. POWER_SOURCES names a patched copy of the sources (eco/apply.sh)
# whose bench and vectors run instead of the frozen ones.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
odb=${1:-}
out=${2:-}
spef=${3:-}

fail() {
  echo "POWER ESTIMATE FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$odb" ] && [ -n "$out" ] || fail "usage: scripts/power_estimate.sh ODB OUTDIR [SPEF]"
[ -f "$odb" ] || fail "database $odb not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "SPEF $spef not found"
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
[ -z "$spef" ] || spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
sources=$root
vectors=
if [ -n "${POWER_SOURCES:-}" ]; then
  sources=$(cd "$POWER_SOURCES" && pwd) || fail "no sources at $POWER_SOURCES"
  vectors=+vectors=$sources/tests/cases/vectors/
fi
[ -f "$sources/tb/vdll_tb.sv" ] || fail "no bench in $sources/tb"
cells_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
[ -f "$cells_lib" ] || fail "no typical Liberty at $cells_lib"
rm -f "$out"/power.txt "$out"/instances.tsv "$out"/annotation.txt "$out"/workload.saif

# netlist of the database
cat > "$out/netlist.tcl" <<EOF
read_db $odb
write_verilog $out/netlist.v
EOF
openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || fail "openroad could not write the netlist (netlist.log)"
[ -s "$out/netlist.v" ] || fail "no netlist written"

# cell models: the logic of each cell from the typical Liberty. The clock gates' latch is a statetable
# there, which Yosys does not read, so their model is written here. Physical cells without logic get an
# empty module.
yosys -q -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not read the cell library (cells.log)"
cat >> "$out/cells.v" <<'EOF'
module sg13g2_slgcp_1(GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
module sg13g2_lgcp_1(GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
modelled=$(grep -o '^module [A-Za-z0-9_]*' "$out/cells.v" | awk '{print $2}' | sort -u)
used=$(grep -o '^ *sg13g2_[A-Za-z0-9_]* ' "$out/netlist.v" | awk '{print $1}' | sort -u)
for master in $(comm -13 <(echo "$modelled") <(echo "$used")); do
  echo "module $master(); endmodule" >> "$out/cells.v"
  echo "no logic modelled for $master (empty module)"
done

# SAIF of the design under test over the whole workload
cat > "$out/dump.sv" <<EOF
module power_dump;
  initial begin
    \$dumpfile("$out/workload.saif");
    \$dumpvars(0, vdll_tb.dut);
  end
endmodule
bind vdll_tb power_dump u_power_dump();
EOF

start=$SECONDS
rm -rf "$out/obj"
if ! verilator --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL --Mdir "$out/obj" --binary --top-module vdll_tb -o bench \
    --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
    -I"$root/tb" -I"$root/rtl" \
    "$out/cells.v" "$sram_dir"/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram_dir"/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram_dir"/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$out/netlist.v" "$sources/tb/vdll_tb.sv" "$out/dump.sv" -j 8 > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "verilator could not build the simulation (compile.log)"
fi
echo "compiled in $((SECONDS - start)) s"
start=$SECONDS
(cd "$root" && timeout 1800 "$out/obj/bench" +test=workload +period_ns=7.27 $vectors) > "$out/simulation.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || { tail -20 "$out/simulation.log"; fail "simulation exited with status $status"; }
grep -q '^BENCH PASS' "$out/simulation.log" || { tail -20 "$out/simulation.log"; fail "the workload did not pass on the netlist"; }
[ -s "$out/workload.saif" ] || fail "no SAIF written"

# power at the typical corner
cat > "$out/power.tcl" <<EOF
read_liberty $cells_lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb
source \$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef {$spef}
if {\$spef eq ""} {
    estimate_parasitics -placement
} else {
    set divider /
    set header [open \$spef]
    while {[gets \$header line] >= 0 && ![string match {\*D_NET*} \$line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} \$line -> divider]} { break }
    }
    close \$header
    sta::set_path_divider \$divider
    read_spef \$spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
cd $root
read_sdc constraints/vdll_func.sdc
read_saif -scope vdll_tb/dut $out/workload.saif
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt
report_power -digits 4 > $out/power.txt
set table [open $out/instances.tsv w]
puts \$table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power \$inst [sta::cmd_scene]] internal switching leakage total
    puts \$table "[get_full_name \$inst]\t[get_property \$inst ref_name]\t\$internal\t\$switching\t\$leakage\t\$total"
}
close \$table
# the worst register clock-pin slew at this corner, which sign-off holds to 150 ps
set worst 0.0
set worst_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property \$pin \$property]
        if {\$slew > \$worst} {
            set worst \$slew
            set worst_pin [get_full_name \$pin]
        }
    }
}
set slew_file [open $out/clock_slew.txt w]
puts \$slew_file [format "worst register clock-pin slew %.1f ps at %s" [expr {\$worst * 1000}] \$worst_pin]
close \$slew_file
EOF
openroad -no_init -no_splash -exit "$out/power.tcl" > "$out/power.log" 2>&1 || { tail -20 "$out/power.log"; fail "openroad could not report power (power.log)"; }
[ -s "$out/power.txt" ] || fail "no power report"
grep -q '^Total' "$out/power.txt" || fail "the power report has no total"
[ -s "$out/clock_slew.txt" ] || fail "no clock slew figure"
cat "$out/power.txt" "$out/clock_slew.txt"
echo "POWER ESTIMATE DONE"
