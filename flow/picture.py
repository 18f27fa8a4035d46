"""Layout picture"""

import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

flow_dir = os.path.dirname(os.path.abspath(__file__))
def_file, png_file = sys.argv[1:3]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Colours in drawing order: fill, frame
# Signal wires are left out, the power grid is drawn.
styles = {
    "die": (None, 0x404040),
    "cells": (0xd8d8d8, 0xd8d8d8),
    "lanes": (0x8fb8e0, 0x8fb8e0),
    "banks": (0xf2b36b, 0xf2b36b),
    "trunks": (0x9bd17f, 0x9bd17f),
    "intake": (0xe58ab0, 0xe58ab0),
    "finder": (0xe8d35a, 0xe8d35a),
    "centroid": (0x5fc6c0, 0x5fc6c0),
    "bus": (0xb08fd8, 0xb08fd8),
    "macros": (0x808080, 0x303030),
    "Metal5": (0x9f6fc0, 0x9f6fc0),
    "TopMetal1": (0xd04040, 0xd04040),
    "pins": (0x000000, 0x000000),
}


def setting(name):
    """Read one setting of the flow."""
    script = f"source {flow_dir}/settings.tcl; puts [set {name}]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# Read the layout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = setting("lef_files")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_inst_names = True
config.inst_property_name = 1
config.special_routing_suffix = ".GRID"
config.special_routing_datatype = 100
config.routing_suffix = ".WIRE"
print(f"picture: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Collect die, cells, grid and pins in a flat sketch
sketch = db.Layout()
sketch.dbu = layout.dbu
canvas = sketch.create_cell("sketch")
layers = {name: sketch.layer(db.LayerInfo(name)) for name in styles}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = info.name.split(".")[0]
    if info.name == "OUTLINE":
        canvas.shapes(layers["die"]).insert(top.bbox_per_layer(layer))
    elif info.name.endswith(".GRID") and name in styles:
        canvas.shapes(layers[name]).insert(top.shapes(layer))
    elif info.name.endswith(".PIN") and name != "TopMetal1":
        # Enlarge the pins, which are under a pixel at this scale
        for shape in top.shapes(layer).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(int(4 / layout.dbu)))
sizes = {}
for lef in config.lef_files:
    with open(lef) as text:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text.read(), re.S):
            sizes[name] = db.DBox(0, 0, float(width), float(height))
# Colour the cells by the unit that they belong to
# Fill is left out, and the tree's and repairs' cells stay grey.
regions = [
    ("lanes", r"g_lane\["),
    ("banks", r"u_bank\."),
    ("trunks", r"u_trunk\."),
    ("intake", r"^u_intake\."),
    ("finder", r"^u_finder\."),
    ("centroid", r"^u_centroid\."),
    ("bus", r"^u_(bridge|csr)\."),
]
for inst in top.each_inst():
    if inst.cell.name not in sizes or re.match(r"sg13g2_(fill|decap)", inst.cell.name):
        continue
    name = str(inst.property(1) or "").replace("\\", "")
    if inst.cell.name.startswith("RM_"):
        kind = "macros"
    else:
        kind = next((region for region, pattern in regions if re.search(pattern, name)), "cells")
    canvas.shapes(layers[kind]).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))

# Draw the sketch
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(sketch, False)
view.clear_layers()
for name, (fill, frame) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@{index + 1}"
    node.frame_color = 0xff000000 | frame
    node.fill_color = 0xff000000 | (frame if fill is None else fill)
    node.dither_pattern = 1 if fill is None else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, image_width, round(image_width * 11 / 16))
print(f"picture: wrote {png_file}")
