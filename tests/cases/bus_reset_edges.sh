#!/bin/bash
# Bus reset edge check: signals that load what the core reads from the bus side change only at clock edges
# Usage: tests/cases/bus_reset_edges.sh WORK [RTL], RTL defaulting to rtl/
set -uo pipefail

fail() {
  echo "FAIL: bus reset edges: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
rtl=$(cd "${2:-$root/rtl}" 2>/dev/null && pwd) || fail "RTL folder ${2:-$root/rtl} not found"
mkdir -p "$work" || fail "cannot create $work"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  [ -s "$sram/$model.v" ] || fail "SRAM model $sram/$model.v not found"
done

# RTL files, taken from the folder given
files=$(python3 -c 'import json, sys; print(" ".join(f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json") || fail "cannot read design.json"
[ -n "$files" ] || fail "design.json gives no RTL files"
sources=""
for file in $files; do
  [ -s "$rtl/$file" ] || fail "$rtl/$file not found"
  sources="$sources $rtl/$file"
done

# Clock gate with the kit cell's function
cat > "$work/clock_gate.sv" <<'MODEL'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Build and run
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir "$work/obj" --top-module bus_reset_edges_tb -o bench \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$work/clock_gate.sv" $sources \
  "$root/tests/cases/bus_reset_edges/bus_reset_edges_tb.sv" > "$work/build.log" 2>&1 \
  || fail "build failed, see $work/build.log"
timeout 300 "$work/obj/bench" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "run ended with status $status"
grep -q '^EDGE PASS' "$work/run.log" || fail "no EDGE PASS line, see $work/run.log"
echo "PASS: bus reset edges"
