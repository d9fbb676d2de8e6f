# PNG of an ECO's neighbourhood from a routed DEF: the cells that the ECO
# added in red, the wires of every net that touches them in colour by layer,
# other cells pale and macros grey.
# Usage: klayout -zz -rd in_def=X.def -rd tech_file=klayout.lyt -rd out_png=Y.png
#        -rd cells="eco_* u_output_fifo.peak_occupied* fifo_peak*" [-rd width=1200] -r scripts/eco_picture.py
import fnmatch
import os
import re

import pya

patterns = cells.split()  # noqa: F821, set by klayout -rd
width = int(globals().get("width", "1200"))
margin_um = 40.0


# DEF names escape brackets; the patterns are written without the escapes
def plain(name):
    return name.replace("\\", "")


def is_new(name):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


# Nets that reach a new cell, from the DEF's NETS section
touched = set()
with open(in_def) as handle:  # noqa: F821
    text = handle.read()
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for block in nets_section.split(";"):
    head = re.search(r"^\s*-\s+(\S+)", block, re.MULTILINE)
    if not head:
        continue
    for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block):
        if is_new(instance):
            touched.add(head.group(1))
            break
if not touched:
    raise SystemExit(f"eco_picture: no net reaches a cell matching {patterns}")

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config
folder = os.path.dirname(os.path.abspath(in_def))  # noqa: F821
config.lef_files = [os.path.normpath(os.path.join(folder, name)) for name in config.lef_files]
config.macro_resolution_mode = 1
config.map_file = ""
config.routing_suffix = ".WIRE"
config.routing_datatype = 40
config.produce_via_geometry = False
config.produce_special_routing = False
config.net_property_name = "net"
config.instance_property_name = "name"
options.lefdef_config = config
source = pya.Layout()
source.read(in_def, options)  # noqa: F821
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
macro_layer = picture.layer(5, 0)
cell_layer = picture.layer(2, 0)
new_layer = picture.layer(3, 0)

# Instances; the window is the new cells' extent with a margin
window = pya.Box()
new_count = 0
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(box)
    elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    elif is_new(str(instance.property("name"))):
        canvas.shapes(new_layer).insert(box)
        window += box
        new_count += 1
    else:
        canvas.shapes(cell_layer).insert(box)
macro_count = canvas.shapes(macro_layer).size()
if new_count == 0:
    raise SystemExit(f"eco_picture: no cell matches {patterns}")

# Wires of the touched nets, by layer
colours = {"Metal2": 0x2060ff, "Metal3": 0x20a020, "Metal4": 0xd08000, "Metal5": 0xa020c0}
wire_layers = {}
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if not info.name.endswith(".WIRE"):
        continue
    metal = info.name[:-len(".WIRE")]
    if metal not in colours:
        continue
    target = wire_layers.setdefault(metal, picture.layer(10 + len(wire_layers), 0))
    iterator = top.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.property("net") in touched:
            region_box = shape.bbox().transformed(iterator.trans())
            canvas.shapes(target).insert(region_box)
            window += region_box
        iterator.next()

margin = int(margin_um / source.dbu)
window = window.enlarged(margin, margin)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()


def style(layer, colour, frame, dither, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style(5, 0x909090, 0x606060, 0)
style(2, 0xdde4f0, 0xc0c8d8, 0)
for metal, layer in wire_layers.items():
    style(picture.get_info(layer).layer, colours[metal], colours[metal], 0)
style(3, 0xe00000, 0x800000, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(pya.DBox(window.left * source.dbu, window.bottom * source.dbu,
                       window.right * source.dbu, window.top * source.dbu))
height = int(width * window.height() / max(window.width(), 1))
view.save_image(out_png, width, max(height, 200))  # noqa: F821
print(f"eco_picture: {macro_count} macros, {new_count} new cells, {len(touched)} nets, window {window.width() * source.dbu:.0f} x "
      f"{window.height() * source.dbu:.0f} um, wrote {out_png}")  # noqa: F821
