# Small PNG of a block's placement from its DEF, for runs/ and the README.
# Usage: klayout -zz -rd in_def=X.def -rd tech_file=klayout.lyt -rd out_png=Y.png [-rd width=800] [-rd wires=1] -r scripts/layout_picture.py
# Macros are drawn grey, standard cells blue, clock and repair buffers orange,
# and the core outline black. Wires and the grid are left out, so that the
# spine, the channels and the gaps between macro groups can be seen. With
# wires=1 the signal wires of a routed DEF are drawn over them as pale
# dotted lines, one colour for each metal.
import os

import pya

# Cells take their outlines from the LEF files that the technology names,
# which are given relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821, set by klayout -rd
options = technology.load_layout_options
config = options.lefdef_config
folder = os.path.dirname(os.path.abspath(in_def))  # noqa: F821
config.lef_files = [os.path.normpath(os.path.join(folder, name)) for name in config.lef_files]
config.macro_resolution_mode = 1

# The kit's map file puts signal and supply wires on one layer, so it is
# dropped for wires=1 and the two kinds get their own datatypes.
wires = globals().get("wires", "0") == "1"
if wires:
    config.map_file = ""
    config.routing_suffix = ".WIRE"
    config.routing_datatype = 40
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 41
    config.produce_via_geometry = False
options.lefdef_config = config
source = pya.Layout()
source.read(in_def, options)  # noqa: F821
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
macros = picture.layer(1, 0)
cells = picture.layer(2, 0)
buffers = picture.layer(3, 0)
outline = picture.layer(4, 0)

# Instances by kind
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(macros).insert(box)
    elif not name.startswith("sg13g2_") or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap"):
        continue
    elif name.startswith("sg13g2_buf") or name.startswith("sg13g2_dly") or name.startswith("sg13g2_inv"):
        canvas.shapes(buffers).insert(box)
    else:
        canvas.shapes(cells).insert(box)
canvas.shapes(outline).insert(pya.Path([pya.Point(top.bbox().left, top.bbox().bottom),
                                        pya.Point(top.bbox().right, top.bbox().bottom),
                                        pya.Point(top.bbox().right, top.bbox().top),
                                        pya.Point(top.bbox().left, top.bbox().top),
                                        pya.Point(top.bbox().left, top.bbox().bottom)], int(2.0 / source.dbu)))

# Signal wires by metal
wire_colours = {"Metal1": 0xc0c0c0, "Metal2": 0x9fd0ff, "Metal3": 0x9fe8a8, "Metal4": 0xffb0b0,
                "Metal5": 0xd8b0ff, "TopMetal1": 0xffe090, "TopMetal2": 0xa0e8e8}
wire_layers = []
if wires:
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype == 40 and info.name.endswith(".WIRE"):
            wire_layers.append((info.layer, info.name, index))
    if not wire_layers:
        raise RuntimeError(f"{in_def} has no signal wires to draw")  # noqa: F821
    wire_layers.sort()
    for number, name, index in wire_layers:
        metal = name[:-5]
        if metal not in wire_colours:
            raise RuntimeError(f"{in_def} has wires on {metal}, which has no colour here")  # noqa: F821
        canvas.shapes(picture.layer(number, 40)).insert(top.shapes(index))
        print(f"{metal}: {top.shapes(index).size()} wire shapes, drawn #{wire_colours[metal]:06x}")

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, colour in ((1, 0xa0a0a0), (2, 0x3060c0), (3, 0xe08020), (4, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, name, index in wire_layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/40@1"
    properties.fill_color = wire_colours[name[:-5]]
    properties.frame_color = wire_colours[name[:-5]]
    properties.dither_pattern = 1
    properties.line_style = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
size = int(globals().get("width", "800"))
view.save_image(out_png, size, int(size * top.bbox().height() / top.bbox().width()))  # noqa: F821
print("wrote", out_png)  # noqa: F821
