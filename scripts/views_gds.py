# Final GDS of Jute-RSP checked as the SoC will stream it in, then copied to the hand-off folder
# klayout -zz -r scripts/views_gds.py -rd gds=FILE -rd lef=ABSTRACT -rd cells=CELL_GDS -rd srams="SRAM GDS FILES"
#   -rd layers=KIT_LYP -rd output=FILE
import re
import shutil
import sys

import pya

gds_path = globals().get("gds")
lef_path = globals().get("lef")
cells_path = globals().get("cells")
sram_paths = globals().get("srams", "").split()
layers_path = globals().get("layers")
output_path = globals().get("output")
if not all([gds_path, lef_path, cells_path, sram_paths, layers_path, output_path]):
    print("FAIL  gds, lef, cells, srams, layers and output are all required")
    sys.exit(1)

passes = 0
failures = 0


def check(ok, message):
    global passes, failures
    if ok:
        passes += 1
        print(f"ok    {message}")
    else:
        failures += 1
        print(f"FAIL  {message}")


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def differing_layers(cell, kit_cell, store):
    """Layers on which the flattened shapes of two cells differ."""
    ours = layer_indexes(cell.layout())
    kit = layer_indexes(kit_cell.layout())
    found = []
    for layer in sorted(set(ours) | set(kit)):
        mine = pya.Region(cell.begin_shapes_rec(ours[layer]), store) if layer in ours else pya.Region()
        theirs = pya.Region(kit_cell.begin_shapes_rec(kit[layer]), store) if layer in kit else pya.Region()
        if not (mine ^ theirs).is_empty():
            found.append(layer)
    return found


layout = pya.Layout()
layout.read(gds_path)
print(f"gds   {gds_path}")
with open(layers_path) as file:
    named = {tuple(int(part) for part in source.split("@")[0].split("/"))
             for source in re.findall(r"<source>([^<]+)</source>", file.read())}

# Top cell and outline
size = None
with open(lef_path) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            break
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["jute_rsp"], f"one top cell jute_rsp ({', '.join(tops)})")
top = layout.cell("jute_rsp")
if top is None or size is None:
    print("FAIL  no top cell jute_rsp or no SIZE in the abstract")
    sys.exit(1)
box = top.dbbox()
check(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - size[0]) < 1e-6
      and abs(box.top - size[1]) < 1e-6, f"outline {box}, the abstract's {size[0]} by {size[1]} um")

# Standard cells
store = pya.DeepShapeStore()
kit_cells = pya.Layout()
kit_cells.read(cells_path)
placed = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()})
standard = [name for name in placed if kit_cells.cell(name) is not None]
differing = [name for name in standard if differing_layers(layout.cell(name), kit_cells.cell(name), store)]
check(standard and not differing, f"{len(standard)} standard cells equal to the kit's layouts"
      + (f" (differing: {', '.join(differing[:10])})" if differing else ""))

# SRAMs
# Both SRAM files define some subcells of the same name, and the merge joins them. Each SRAM must still equal its
# kit layout, flattened, on every layer that the kit's layer table names.
for path in sram_paths:
    kit_sram = pya.Layout()
    kit_sram.read(path)
    name = kit_sram.top_cell().name
    if name not in placed:
        check(False, f"{name} placed and merged")
        continue
    layers = differing_layers(layout.cell(name), kit_sram.top_cell(), store)
    drawn = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) in named]
    other = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in named]
    instances = sum(inst.size() for inst in top.each_inst() if layout.cell(inst.cell_index).name == name)
    check(not drawn, f"{name} ({instances} placed) equal to the kit's layout, flattened"
          + (f" (differing on {', '.join(drawn)})" if drawn else ""))
    if other:
        print(f"info  {name} also differs on {', '.join(other)}, which the kit's layer table does not name")
own = sorted(name for name in placed if name not in standard and not name.startswith("RM_IHPSG13_"))
print(f"info  {len(own)} cells of the flow's own (vias): {', '.join(own[:5])}{' ...' if len(own) > 5 else ''}")

# Layers above the block
# TopVia2 (133) and TopMetal2 (134) belong to the SoC grid.
above = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (133, 134) and not top.begin_shapes_rec(index).at_end():
        above.add(f"{info.layer}/{info.datatype}")
check(not above, "nothing on TopVia2 or TopMetal2" + (f" ({', '.join(sorted(above))})" if above else ""))

if failures == 0:
    shutil.copyfile(gds_path, output_path)
    print(f"copy  {output_path}")
print(f"{passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
