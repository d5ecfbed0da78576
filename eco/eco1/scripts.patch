--- a/scripts/region_check.sh
+++ b/scripts/region_check.sh
@@ -11,7 +11,7 @@
 root=$(cd "$(dirname "$0")/.." && pwd)
 rtl=$(cd "${1:-$root/rtl}" && pwd) || fail "no RTL folder ${1:-}"
 work=${REGION_WORK:-$root/build/region_check}
-runs=${REGION_RUNS:-workload beams16 idle reset_core reset_bus overrun framing tables association predictions}
+runs=${REGION_RUNS:-workload beams16 idle reset_core reset_bus overrun framing tables association predictions detections_dropped}
 [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
 for tool in verilator python3 make; do
   command -v $tool >/dev/null || fail "$tool not found"
