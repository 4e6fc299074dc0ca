#!/usr/bin/env bash
# usage: scripts/xcheck_reset.sh [output directory [design file]]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=${1:-$root/build/xcheck_reset}
design=${2:-design.json}

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL: $tool not found" >&2
    exit 2
  fi
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' || true)
if [ "${version:-0}" -lt 13 ]; then
  echo "XCHECK FAIL: Icarus Verilog 13 or later is needed, found ${version:-none}" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "XCHECK FAIL: PDK_ROOT is not set" >&2
  exit 2
fi

mkdir -p "$out"
cd "$root"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
sram=("$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/*.v)

# compile
if ! iverilog -g2012 -DFUNCTIONAL -s vdll_xcheck_tb -o "$out/xcheck.vvp" \
    "${sram[@]}" tb/xcheck_clock_gate.v "${rtl[@]}" tb/vdll_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log" >&2
  echo "XCHECK FAIL: iverilog could not build the simulation" >&2
  exit 1
fi

# simulate
status=0
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1 || status=$?
cat "$out/simulation.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: vvp exited with status $status" >&2
  exit 1
fi
if grep -q '^XCHECK FAIL' "$out/simulation.log"; then
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$out/simulation.log"; then
  echo "XCHECK FAIL: the simulation ended without a verdict" >&2
  exit 1
fi
