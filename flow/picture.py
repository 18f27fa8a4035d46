"""Layout picture"""

import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

flow_dir = os.path.dirname(os.path.abspath(__file__))
words = sys.argv[1:]
options = {}
for option in ("--mark", "--mark-list", "--mark-nets"):
    if option in words:
        at = words.index(option)
        options[option] = words[at + 1]
        del words[at:at + 2]
mark = re.compile(options["--mark"]) if "--mark" in options else None
arguments = [word for word in words if word != "--trunk"]
trunk_only = "--trunk" in words
def_file, png_file = arguments[:2]
image_width = int(arguments[2]) if len(arguments) > 2 else 1600

# Colours in drawing order: fill, frame
# The power grid is drawn, and of the signal wires only those of the clock
# network, in dark blue over the cells. The tree's buffers and clock gates
# are black.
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
    "clock_wires": (0x1c2f80, 0x1c2f80),
    "clock_cells": (0x000000, 0x000000),
    "pins": (0x000000, 0x000000),
    "marked": (0xe00000, 0xe00000),
    "label_boxes": (0xffffff, 0x600060),
    "labels": (None, 0x600060),
    "listed_wires": (0x00c040, 0x00c040),
    "listed": (0xff00ff, 0xff00ff),
}


# Read the names in the first column of a table with a header
def read_list(path, column):
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip()]
    if not rows or rows[0][0] != column:
        sys.exit(f"picture: {path} must begin with a header whose first column is {column}")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


listed = {}
if "--mark-list" in options:
    listed = {row["cell"]: row.get("role", "") for row in read_list(options["--mark-list"], "cell")}
listed_nets = set()
if "--mark-nets" in options:
    listed_nets = {row["net"] for row in read_list(options["--mark-nets"], "net")}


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
config.produce_net_names = True
config.net_property_name = 2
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
    elif info.name.endswith(".GRID") and name in styles and not trunk_only:
        canvas.shapes(layers[name]).insert(top.shapes(layer))
    elif info.name.endswith(".PIN") and name != "TopMetal1":
        # Enlarge the pins, which are under a pixel at this scale
        for shape in top.shapes(layer).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(int(4 / layout.dbu)))
sizes = {}
signal_pins = {}
for lef in config.lef_files:
    with open(lef) as text:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text.read(), re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            sizes[name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
            signal_pins[name] = {"INPUT": [], "OUTPUT": []}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                use = re.search(r"USE (\S+)", pin_body)
                if direction and direction.group(1) in signal_pins[name] and not (use and use.group(1) in ("POWER", "GROUND")):
                    signal_pins[name][direction.group(1)].append(pin)

# Find the clock network from the DEF's connectivity
# A net belongs to it when a clock port, a buffer or inverter on the network,
# or a clock gate's GCLK drives it. Clock gates are the kit's lgcp cells.
clock_ports = ("clk", "hclk")
with open(def_file) as text:
    design = text.read()
masters = dict(re.findall(r"^    - (\S+) (\S+)", design[design.index("\nCOMPONENTS "):design.index("\nEND COMPONENTS")], re.M))
nets_text = design[design.index("\nNETS "):design.index("\nEND NETS")] if "\nNETS " in design else ""
del design
net_pins = {}
pin_net = {}
for statement in nets_text.split("\n    - ")[1:]:
    name, _, rest = statement.partition(" ")
    connections = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
    net_pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    for inst, pin in net_pins[name]:
        pin_net[(inst, pin)] = name
del nets_text
clock_nets = set()
clock_cells = set()
queue = [pin_net[("PIN", port)] for port in clock_ports if ("PIN", port) in pin_net]
while queue:
    net = queue.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    for inst, pin in net_pins[net]:
        master = masters.get(inst)
        if master not in signal_pins or pin not in signal_pins[master]["INPUT"]:
            continue
        inputs, outputs = signal_pins[master]["INPUT"], signal_pins[master]["OUTPUT"]
        if "lgcp" in master and pin == "CLK":
            output = "GCLK"
        elif len(inputs) == 1 and len(outputs) == 1:
            output = outputs[0]
        else:
            continue
        clock_cells.add(inst)
        if (inst, output) in pin_net:
            queue.append(pin_net[(inst, output)])
print(f"picture: {len(clock_nets)} clock nets and {len(clock_cells)} tree cells")
clock_names = {name.replace("\\", "") for name in clock_nets}
clock_cell_names = {name.replace("\\", "") for name in clock_cells}

# Keep the trunk alone on request
# The trunk is the clk pin's net, the trunk buffers, the pads and the taps,
# with the memories' taps.
if trunk_only:
    clock_names = {name for name in clock_names if re.match(r"^(clk|clknet_(trunk|pad|tap_mem)_\S+)$", name)}
    clock_cell_names = {name for name in clock_cell_names if re.match(r"^clk(trunk|pad|tap)_", name)}
    print(f"picture: the trunk alone, {len(clock_names)} nets and {len(clock_cell_names)} cells")
listed_shapes = 0
drawn_nets = set()
for layer in layout.layer_indexes():
    if not layout.get_info(layer).name.endswith(".WIRE"):
        continue
    for shape in top.shapes(layer).each():
        net = str(shape.property(2)).replace("\\", "")
        if net in clock_names:
            canvas.shapes(layers["clock_wires"]).insert(shape.bbox())

        # Widen the listed nets' wires, which are under a pixel at this scale
        if net in listed_nets:
            canvas.shapes(layers["listed_wires"]).insert(shape.bbox().enlarged(int(2 / layout.dbu)))
            listed_shapes += 1
            drawn_nets.add(net)

# Colour the cells by the unit that they belong to
# Fill is left out, and the repairs' cells stay grey.
regions = [
    ("lanes", r"g_lane\["),
    ("banks", r"u_bank\."),
    ("trunks", r"u_trunk\."),
    ("intake", r"^u_intake\."),
    ("finder", r"^u_finder\."),
    ("centroid", r"^u_centroid\."),
    ("bus", r"^u_(bridge|csr)\."),
]
marked = 0
found = {}
for inst in top.each_inst():
    if inst.cell.name not in sizes or re.match(r"sg13g2_(fill|decap)", inst.cell.name):
        continue
    name = str(inst.property(1) or "").replace("\\", "")
    if inst.cell.name.startswith("RM_"):
        kind = "macros"
    elif name in clock_cell_names:
        kind = "clock_cells"
    elif trunk_only:
        continue
    else:
        kind = next((region for region, pattern in regions if re.search(pattern, name)), "cells")
    canvas.shapes(layers[kind]).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))

    # Mark the cells asked for, enlarged so that each shows at the picture's scale
    if mark is not None and mark.search(name):
        box = sizes[inst.cell.name].transformed(inst.dcplx_trans)
        canvas.shapes(layers["marked"]).insert(box.enlarged(6.0, 6.0))
        marked += 1
    if name in listed:
        box = sizes[inst.cell.name].transformed(inst.dcplx_trans)
        canvas.shapes(layers["listed"]).insert(box.enlarged(6.0, 6.0))
        found[name] = box.center()

# Label the listed cells by role, once for each cluster of cells within 40 um
# of one another, so that a group's labels do not pile up.
clusters = []
for name, place in sorted(found.items(), key=lambda item: (item[1].x, item[1].y)):
    near = next((cluster for cluster in clusters if any(place.distance(other) < 40.0 for other, _ in cluster)), None)
    if near is None:
        clusters.append([(place, listed[name])])
    else:
        near.append((place, listed[name]))
for cluster in clusters:
    roles = {}
    for _, role in cluster:
        role = role.replace("_", " ") or "listed"
        roles[role] = roles.get(role, 0) + 1
    label = ", ".join(role if count == 1 else f"{role} {count}" for role, count in sorted(roles.items()))
    right = max(place.x for place, _ in cluster) + 12.0
    middle = sum(place.y for place, _ in cluster) / len(cluster)

    # Write the label on a white box, about as wide as its text, so that it reads over the wires
    canvas.shapes(layers["label_boxes"]).insert(db.DBox(right, middle - 8.0, right + 22.0 * len(label) + 12.0, middle + 38.0))
    canvas.shapes(layers["labels"]).insert(db.DText(label, db.DTrans(right + 6.0, middle), 30.0, 3))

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
if mark is not None:
    print(f"picture: {marked} cells marked")
if listed:
    absent = sorted(set(listed) - set(found))
    print(f"picture: {len(found)} of the {len(listed)} listed cells marked in {len(clusters)} labelled clusters"
          + (f"; not in the layout: {' '.join(absent[:5])}" if absent else ""))
if listed_nets:
    absent = sorted(listed_nets - drawn_nets)
    print(f"picture: {len(drawn_nets)} of the {len(listed_nets)} listed nets drawn, {listed_shapes} wires"
          + (f"; without wires: {' '.join(absent[:5])}" if absent else ""))
view.save_image(png_file, image_width, round(image_width * 11 / 16))
print(f"picture: wrote {png_file}")
