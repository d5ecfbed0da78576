#!/bin/sh
# Gate-level bench runs with VCD over the power windows: power_sim.sh NETLIST|DATABASE OUTDIR [RUN...]
set -e
design=$(realpath "$1")
out=$2
shift 2
runs=${*:-workload beams16 idle}
cd "$(dirname "$0")/.."
mkdir -p "$out"
out=$(realpath "$out")

# Netlist
test -s "$design" || { echo "power_sim: no netlist or database $design" >&2; exit 1; }
case $design in
  *.odb)
    netlist=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/netlist.tcl"
    openroad -exit -no_init -threads 1 "$out/netlist.tcl" > "$out/netlist.log" 2>&1 \
      || { echo "power_sim: no netlist from $design, see $out/netlist.log" >&2; exit 1; }
    ;;
  *) netlist=$design ;;
esac

# Cell models and kit SRAM models
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 scripts/power_cells.py --liberty "$liberty" --netlist "$netlist" --output "$out/cells.v"

# The kit's SRAM models are timed and checked unless FUNCTIONAL is set.
verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -DFUNCTIONAL --top-module power_dump \
  "$out/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$netlist" tb/jute_rsp_tb.sv scripts/power_dump.sv -Mdir "$out/obj" -o sim > "$out/build.log" 2>&1 \
  || { grep -E "^%Error" "$out/build.log" | head >&2; echo "power_sim: build failed, see $out/build.log" >&2; exit 1; }

# Runs, side by side
for run in $runs; do
  rm -f "$out/$run.vcd"
  "$out/obj/sim" +test=$run +power_vcd="$out/$run.vcd" > "$out/$run.log" 2>&1 &
done
wait
status=0
for run in $runs; do
  if grep -q "POWER WINDOW PASS" "$out/$run.log" && test -s "$out/$run.vcd"; then
    grep "POWER WINDOW from" "$out/$run.log" | sed "s/^/$run: /"
  else
    echo "power_sim: run $run gave no activity window, see $out/$run.log" >&2
    status=1
  fi
done
exit $status
