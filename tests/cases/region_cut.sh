#!/bin/bash
# RTL copy whose search region drops results_done from its enable: tests/cases/region_cut.sh OUT_DIR
# The region check must fail on it, because the pulse then stays high until the next frame's search.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
mkdir -p "$out"
cp "$root"/rtl/*.sv "$out"/
sed -i 's/assign search_clock_enable = reset_run || pass_start || results_pending || results_done;/assign search_clock_enable = reset_run || pass_start || results_pending;/' \
  "$out/rsp_frame_ctrl.sv"
grep -q 'search_clock_enable = reset_run || pass_start || results_pending;' "$out/rsp_frame_ctrl.sv"
