#!/bin/bash
# Clutter stream latency of a jute_rsp netlist in Icarus: scripts/latency.sh NETLIST
set -uo pipefail

fail() {
  echo "FAIL: latency: $*"
  exit 1
}

netlist=${1:-${NETLIST:-}}
[ -n "$netlist" ] || fail "no netlist given (argument or NETLIST)"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
root=$(cd "$(dirname "$0")/.." && pwd)
work=${NETSIM_WORK:-$root/build/netsim/latency}
mkdir -p "$work" || fail "cannot create $work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Cell models with a Q delay
# The kit's flops switch Q in zero time, so a flop behind more clock buffers than its driver takes the new value.
# A delay of 0.1 ns on every flop and latch output keeps each capture on the old one.
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -s "$cells" ] || fail "cell models $cells not found"
sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
  -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' "$cells" > "$work/sg13g2_stdcell_qdelay.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_qdelay.v" || fail "Q delay not applied to $cells"

# Compile
sram=$kit/sg13g2_sram/verilog
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$work/latency.vvp" -s latency_tb \
  "$root/scripts/latency_tb.sv" "$netlist" "$work/sg13g2_stdcell_qdelay.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; fail "compile failed ($work/compile.log)"; }

# Simulate
timeout ${NETSIM_TIMEOUT:-1800} vvp -n "$work/latency.vvp" ${NETSIM_ARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -E '^(FAIL|cr_)' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out ($work/sim.log)"
[ $status -eq 0 ] || fail "simulator exited with $status ($work/sim.log)"
grep -q '^FAIL' "$work/sim.log" && fail "see $work/sim.log"
grep -q '^PASS: latency' "$work/sim.log" || fail "no result line in $work/sim.log"

echo "PASS: latency, every cr_ output 6 cycles after rx_ ($netlist)"
