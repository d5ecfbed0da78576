# Bad GDS for the views check: the 64x64 SRAM left as an empty cell, as a stream-out that misses its layout gives
# klayout -zz -r tests/cases/empty_sram.py -rd gds=FILE -rd output=FILE
import pya

layout = pya.Layout()
layout.read(gds)
sram = layout.cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
if sram is None:
    raise SystemExit("empty_sram: no RM_IHPSG13_1P_64x64_c2_bm_bist in the GDS")
sram.prune_subcells()
sram.clear_shapes()
layout.write(output)
