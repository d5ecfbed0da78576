#!/bin/bash
# Region clock gates against the same RTL with them held open: scripts/region_check.sh [RTL_DIR]
# Every net between the units must be equal in every cycle of each bench run.
set -uo pipefail

fail() {
  echo "FAIL: region check: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || fail "no RTL folder ${1:-}"
work=${REGION_WORK:-$root/build/region_check}
runs=${REGION_RUNS:-workload beams16 idle reset_core reset_bus overrun framing tables association predictions detections_dropped reset_search}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator python3 make; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"
cd "$root"

# Clock gate model from the kit's Liberty, kit SRAM models
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 scripts/power_cells.py --liberty "$liberty" --netlist "$rtl/rsp_clock_gate.sv" --output "$work/cells.v" \
  || fail "no clock gate model"
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$rtl")

verilator --binary --trace --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --top-module region_dump "$work/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" $files tb/jute_rsp_tb.sv \
  scripts/region_dump.sv -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

# Each run twice, side by side
for run in $runs; do
  "$work/obj/sim" +test=$run +region_vcd="$work/$run.gated.vcd" > "$work/$run.gated.log" 2>&1 &
  "$work/obj/sim" +test=$run +regions_open +region_vcd="$work/$run.open.vcd" > "$work/$run.open.log" 2>&1 &
  wait
done

status=0
for run in $runs; do
  for kind in gated open; do
    grep -q "BENCH PASS" "$work/$run.$kind.log" || { echo "FAIL: run $run with the regions $kind: bench failed"; status=1; }
  done
  # From 100 ns on, once the power-on reset has reached every region in both runs
  result=$(python3 scripts/vcd_compare.py "$work/$run.open.vcd" "$work/$run.gated.vcd" --start 100000 \
    --skip '(clutter|image|map|search)_clock_enable|enable_latched' --skip-scope 'u_(clutter|image|map|search)_gate' --skip '([a-z0-9_]*_)?clk|CLK|GCLK|A_CLK|CLK_MUX|[A-Z_]*CLK[A-Z_]*' | tail -12)
  echo "$run: $result"
  case $result in *PASS:*) ;; *) status=1 ;; esac
  rm -f "$work/$run.gated.vcd" "$work/$run.open.vcd"
done
[ $status -eq 0 ] && echo "region check: all runs equal" || echo "region check: failed"
exit $status
