#!/usr/bin/env python3
# Pin table of the integration guide

import argparse
import csv
import re
import sys
import textwrap

parser = argparse.ArgumentParser(description="Write the pin table by edge from the hand-off pin tables of the base and the revision.")
parser.add_argument("base", help="pin table of merbabu_tf, LEVEL_pins.csv of its hand-off")
parser.add_argument("revision", help="pin table of merbabu_tf_strip")
parser.add_argument("--run", required=True, help="the run that made the pin tables, named in the table's caption")
parser.add_argument("--update", metavar="RST", help="replace the table between the pin table markers of this document")
args = parser.parse_args()

BEGIN = ".. pin table begins"
END = ".. pin table ends"
EDGES = ["west", "east", "north", "south"]


def read(path):
    pins = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["side"] in EDGES:
                pins[row["pin"]] = row
    if not pins:
        sys.exit(f"pin_table: {path} lists no edge pin")
    return pins


base = read(args.base)
revision = read(args.revision)

# Compare the levels
# West, east and south pins must be identical; north pins keep x and move
# down with the edge.
if set(base) != set(revision):
    sys.exit(f"pin_table: the levels have different pins: {sorted(set(base) ^ set(revision))}")
north_y = {}
for name, pin in base.items():
    other = revision[name]
    same = {key: pin[key] == other[key] for key in ("direction", "layer", "side", "x_um", "width_um", "height_um")}
    if not all(same.values()):
        sys.exit(f"pin_table: {name} differs between the levels in {', '.join(key for key, equal in same.items() if not equal)}")
    if pin["side"] == "north":
        north_y.setdefault((pin["y_um"], other["y_um"]), []).append(name)
    elif pin["y_um"] != other["y_um"]:
        sys.exit(f"pin_table: {pin['side']} pin {name} moves from y {pin['y_um']} to {other['y_um']}")
if len(north_y) != 1:
    sys.exit(f"pin_table: the north pins do not share one edge: {sorted(north_y)}")
(north_base, north_revision), = north_y

# Group the bits of each bus
groups = {}
for name, pin in base.items():
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    key = (pin["side"], match.group(1))
    along = float(pin["y_um"] if pin["side"] in ("west", "east") else pin["x_um"])
    groups.setdefault(key, []).append((int(match.group(2)) if match.group(2) else None, along, pin))

rows = []
for (side, bus), bits in groups.items():
    bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
    first, last = bits[0], bits[-1]
    pin = first[2]
    label = bus if first[0] is None else f"{bus}[{last[0]}:{first[0]}]" if len(bits) > 1 else f"{bus}[{first[0]}]"
    steps = {round(b[1] - a[1], 3) for a, b in zip(bits, bits[1:])}
    if len(bits) == 1:
        place = f"{first[1]:.2f}"
    elif len(steps) == 1:
        place = f"{first[1]:.2f} (bit {first[0]}) to {last[1]:.2f} (bit {last[0]}), step {steps.pop():+.2f}"
    else:
        place = f"{min(bit[1] for bit in bits):.2f} to {max(bit[1] for bit in bits):.2f}"
    size = f"{float(pin['width_um']):.2f} x {float(pin['height_um']):.2f}"
    rows.append((EDGES.index(side), min(bit[1] for bit in bits), side, label, pin["direction"], pin["layer"], size, place))
rows.sort()

# Write the table
lines = [".. list-table:: Signal pins of both levels, from the pin tables of " + args.run, "   :header-rows: 1", "",
         "   * - Edge", "     - Pins", "     - Direction", "     - Layer", "     - Size (um)", "     - Centre along the edge (um)"]
for _, _, side, label, direction, layer, size, place in rows:
    lines += [f"   * - {side}", f"     - ``{label}``", f"     - {direction}", f"     - {layer}", f"     - {size}", f"     - {place}"]
lines += [""] + textwrap.wrap(f"Positions along the west and east edges are y, along the north and south edges x. The north pins' centres "
          f"lie at y = {float(north_base):.2f} um in the base and {float(north_revision):.2f} um in the revision. "
          f"Every other coordinate is the same in both levels.", 79)
table = "\n".join(lines) + "\n"

if not args.update:
    sys.stdout.write(table)
    sys.exit(0)
with open(args.update) as handle:
    text = handle.read()
pattern = re.compile(rf"(^{re.escape(BEGIN)}\n\n).*?(\n^{re.escape(END)}$)", re.M | re.S)
if not pattern.search(text):
    sys.exit(f"pin_table: {args.update} has no '{BEGIN}' and '{END}' lines")
with open(args.update, "w") as handle:
    handle.write(pattern.sub(lambda match: match.group(1) + table + match.group(2), text, count=1))
print(f"pin_table: updated {args.update}", flush=True)
