#!/bin/bash
# Operand hold checks of the bench on the RTL, then on copies that load operands while unused
# Usage: tests/cases/operand_hold.sh [WORK], with HOLD_RTL naming another copy of rtl/ if wanted
set -uo pipefail

fail() {
  echo "FAIL: operand hold: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/operand_hold}
rtl=$(cd "${HOLD_RTL:-$root/rtl}" 2>/dev/null && pwd) || fail "RTL folder ${HOLD_RTL:-$root/rtl} not found"
jobs=${HOLD_JOBS:-3}
mkdir -p "$work" || fail "cannot create $work"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator python3 timeout perl xargs; do
  command -v $tool >/dev/null || fail "$tool not found"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  [ -s "$sram/$model.v" ] || fail "SRAM model $sram/$model.v not found"
done

# RTL files and bench runs
python3 - "$root/design.json" > "$work/design.txt" <<'EOF' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
for run in design["bench"]["plusargs"]:
    print(run)
EOF
files=$(head -n 1 "$work/design.txt")
runs=$(tail -n +2 "$work/design.txt")
[ -n "$files" ] && [ -n "$runs" ] || fail "design.json gives no RTL files or no runs"

# Clock gate with the kit cell's function: a latch open while CLK is low
cat > "$work/clock_gate.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build the bench with the hold checks on the RTL in folder $2
# The bench's C++ takes over 20 minutes at the default -Os, and the runs last seconds, so it is built unoptimized.
build() {
  local name=$1 rtl=$2
  local folder=$work/$name
  mkdir -p "$folder"
  if (cd "$rtl/.." && timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -DFUNCTIONAL -DRSP_HOLD_CHECKS --x-initial unique --x-assign unique -j 1 \
      --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
      --Mdir "$folder/obj" --top-module jute_rsp_tb -o bench \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$work/clock_gate.sv" $files "$root/tb/jute_rsp_tb.sv") \
      > "$folder/build.log" 2>&1 && [ -x "$folder/obj/bench" ]; then
    echo "built $name"
  else
    echo "FAILED build of $name"
  fi
}

# One run from the project's root, reported in one line
run() {
  local name=$1 plusargs=$2
  local log
  log=$work/$name/$(echo "$plusargs" | tr -c 'A-Za-z0-9=' '_').log
  (cd "$root" && timeout 300 "$work/$name/obj/bench" $plusargs) > "$log" 2>&1
  local status=$?
  local hold
  hold=$(grep -m 1 -o 'HOLD FAIL.*' "$log")
  if [ -n "$hold" ]; then
    echo "$name $plusargs: $hold"
  elif [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q '%Error' "$log"; then
    echo "$name $plusargs: PASS"
  else
    echo "$name $plusargs: other failure, exit $status: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log")"
  fi
}
export -f build run
export work root sram files

# Copies of the RTL that load one operand group while it is unused: name, file, substitutions, run, check that
# must fire. The tracker copy is the sign-off mutant that issues in every state but ASSOC and MAC_ISSUE.
mutants=(
  "lane_sample#rsp_bf_lane.sv#s/delay_i <= \{delay_i\[DELAY-2:0\], sample_i\};/delay_i <= {delay_i[DELAY-2:0], mac_valid ? sample_i : 13'd0};/#+test=beams16#lane sample"
  "lane0_coefficient#rsp_beamformer.sv#s/\.enable      \(read_valid\),/.enable      (1'b1),/ && s/coefficient_word <= coef_ram_rdata;/coefficient_word <= read_valid ? coef_ram_rdata : '0;/#+test=beams16#lane 0 coefficient"
  "lane_coefficient#rsp_bf_lane.sv#s/\.enable      \(mac_valid \|\| \(\|delay_valid\[DELAY-2:0\]\)\),/.enable      (1'b1),/ && s/delay_coefficient <= \{delay_coefficient\[DELAY-2:0\], coefficient\};/delay_coefficient <= {delay_coefficient[DELAY-2:0], mac_valid ? coefficient : 16'd0};/#+test=beams16#lane coefficient"
  "cfar_window#rsp_cfar.sv#s/if \(cfar_words_valid\) begin\n      window\[0\] <= cfar_words;\n    end/window[0] <= cfar_words_valid ? cfar_words : '0;/#+test=beams16#CFAR window"
  "tracker_mac#rsp_tracker.sv#s/      default: begin\n      end\n    endcase\n  end\n\n  \/\/ multiply-add: Booth/      default: begin\n        issue = 1'b1;\n      end\n    endcase\n  end\n\n  \/\/ multiply-add: Booth/#+test=beams16#tracker multiply-add"
)

for entry in "${mutants[@]}"; do
  IFS='#' read -r name file substitution plusargs check <<< "$entry"
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name" && cp -r "$rtl" "$work/$name/rtl" || fail "cannot copy the RTL for $name"
  perl -0pi -e "\$done = ($substitution); END { \$? = \$done ? 0 : 1 }" "$work/$name/rtl/$file" \
    || fail "the substitutions of $name do not match rtl/$file"
  ! cmp -s "$rtl/$file" "$work/$name/rtl/$file" || fail "the substitutions of $name changed nothing"
done

# Builds
{
  echo "design $rtl"
  for entry in "${mutants[@]}"; do echo "${entry%%#*} $work/${entry%%#*}/rtl"; done
} | xargs -P "$jobs" -L 1 bash -c 'build "$0" "$1"' > "$work/builds.txt"
cat "$work/builds.txt"
[ "$(grep -c '^built ' "$work/builds.txt")" -eq $((${#mutants[@]} + 1)) ] || fail "a build failed; see $work/*/build.log"

# Every run on the RTL must pass, and each copy must fail its own check
{
  echo "$runs" | while read -r plusargs; do echo "design#$plusargs"; done
  for entry in "${mutants[@]}"; do
    IFS='#' read -r name file substitution plusargs check <<< "$entry"
    echo "$name#$plusargs"
  done
} | xargs -P "$jobs" -L 1 -d '\n' bash -c 'IFS="#" read -r name plusargs <<< "$0"; run "$name" "$plusargs"' \
  > "$work/results.txt"
grep '^design ' "$work/results.txt" | sort

# A reloading copy's line is printed behind "bad copy, failing as required", since its HOLD FAIL is what it is for
missing=0
while read -r plusargs; do
  grep -qxF "design $plusargs: PASS" "$work/results.txt" || { echo "FAIL: operand hold: run $plusargs on the RTL"; missing=1; }
done <<< "$runs"
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file substitution plusargs check <<< "$entry"
  line=$(grep -m 1 -F "$name $plusargs: HOLD FAIL $check in " "$work/results.txt")
  if [ -n "$line" ]; then
    echo "bad copy, failing as required: $line"
  else
    echo "FAIL: operand hold: the $check check did not fire on $name: $(grep -m 1 -F "$name $plusargs: " "$work/results.txt")"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "see $work/results.txt"
echo "PASS: operand hold, every run keeps its operands and each of the ${#mutants[@]} reloading copies is caught"
