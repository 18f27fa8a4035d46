"""GDS merge"""

import os
import re
import subprocess
import sys

import klayout.db as db

flow_dir = os.path.dirname(os.path.abspath(__file__))
def_file, gds_file = sys.argv[1:3]


def setting(name):
    """Read one setting of the flow."""
    script = f"source {flow_dir}/settings.tcl; puts [set {name}]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# Read the layout with the kit's layer map
platform_dir = setting("platform_dir")[0]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = setting("lef_files")
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.read_lef_with_def = False
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Empty the abstracts of cells and macros, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Put in the cells' and macros' layouts
for gds in setting("gds_files"):
    print(f"gds: merging {gds}")
    layout.read(gds)

# Check that every cell of the design has a layout
allowed = re.compile(setting("gds_allowed_empty")[0])
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Write the top cell and what it calls
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(gds_file)
print(f"gds: wrote {gds_file}")
