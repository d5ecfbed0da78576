# Placement picture from a box list (scripts/dump_boxes.tcl), cells coloured by unit
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd output=PNG [-rd width=900]
import pya

boxes_path = globals().get("boxes")
output_path = globals().get("output")
width = int(globals().get("width", "900"))
if not boxes_path or not output_path:
    raise SystemExit("layout_picture: boxes and output are required")

# Unit colours, by the first level of the flat instance name
colours = {
    "u_rx": 0x8c564b, "u_frame_ctrl": 0x7f7f7f, "u_clutter": 0x2ca02c, "u_beamformer": 0x1f77b4,
    "u_power": 0x17becf, "u_map": 0x9467bd, "u_cfar": 0xd62728, "u_detlist": 0xff7f0e,
    "u_tracker": 0xbcbd22, "u_records": 0xe377c2, "u_axi_slave": 0x393b79, "u_regs": 0x5254a3,
    "u_table_port": 0x6b6ecf, "-": 0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("jute_rsp")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes_path) as handle:
    for line in handle:
        kind, unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            name = "die"
        elif kind == "macro":
            name = "macro"
        else:
            name = unit if unit in colours else "-"
        top.shapes(layer_for(name)).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("jute_rsp").cell_index(), index)

for name, layer_index in layers.items():
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.name = name
    if name == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.fill_color = 0xffffff
    elif name == "macro":
        properties.frame_color = 0x000000
        properties.fill_color = 0x404040
        properties.dither_pattern = 5
    else:
        properties.frame_color = colours[name]
        properties.fill_color = colours[name]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(10.0, 10.0))
view.save_image(output_path, width, height)
print(f"layout_picture: {output_path} {width} x {height} px of {box.width():.1f} x {box.height():.1f} um")
