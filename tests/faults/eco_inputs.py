#!/usr/bin/env python3
# Small inputs for the ECO checks

import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from make_faults import clock_block_def, small_def

KIT_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
SITE = 0.48
ROW = 3.78
LAYERS = {"Activ": (1, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0)}
CELLS = [("u_nand", "sg13g2_nand2_1", 0, 0), ("u_inv", "sg13g2_inv_1", 6, 0), ("u_flop", "sg13g2_sdfrbpq_1", 10, 0),
         ("spare_g0_nand2_0", "sg13g2_nand2_1", 0, 1), ("spare_g0_tielo_0", "sg13g2_tielo", 6, 1), ("FILLER_1_10", "sg13g2_fill_8", 10, 1)]


def say(text):
    print(f"eco_inputs: {text}", flush=True)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    say(f"wrote {os.path.relpath(path, ROOT)}")


# A cut-down top: a few kit cells in two rows, wires, vias and a supply strap
# The cells carry their names as property 1, as the flow's GDS does.
def mask_layout(change=None):
    import klayout.db as db
    kit = db.Layout()
    kit.read(KIT_CELLS)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("merbabu_tf")
    layer = {name: layout.layer(*number) for name, number in LAYERS.items()}

    # Copy the kit cells
    copied = {}
    for master in sorted({master for _, master, _, _ in CELLS}):
        cell = layout.create_cell(master)
        cell.copy_tree(kit.cell(master))
        copied[master] = cell.cell_index()

    # Make the vias
    via1 = layout.create_cell("VIA_Via1_XY")
    for name, half in (("Metal1", 0.19), ("Via1", 0.095), ("Metal2", 0.19)):
        via1.shapes(layer[name]).insert(db.DBox(-half, -half, half, half))
    via2 = layout.create_cell("VIA_Via2_YX")
    for name, half in (("Metal2", 0.19), ("Via2", 0.095), ("Metal3", 0.19)):
        via2.shapes(layer[name]).insert(db.DBox(-half, -half, half, half))
    strap_via = layout.create_cell("VIA_via5_6_5000_440_1_5_840_840")
    for name, half in (("Metal5", 2.5), ("TopVia1", 0.42), ("TopMetal1", 2.5)):
        strap_via.shapes(layer[name]).insert(db.DBox(-half, -0.22 if name == "Metal5" else -half, half, 0.22 if name == "Metal5" else half))

    # Place the cells
    for name, master, site, row in CELLS:
        x = round(site * SITE + (SITE if change == "moved" and name == "u_inv" else 0), 3)
        orient = db.DTrans.M0 if row % 2 else db.DTrans.R0
        y = row * ROW + (ROW if row % 2 else 0)
        inst = top.insert(db.DCellInstArray(copied[master], db.DTrans(orient, x, y)))
        inst.set_property(1, name)

    # Draw the wires, vias and the strap
    top.shapes(layer["Metal2"]).insert(db.DBox(0.8, 1.5, 8.0, 1.7))
    top.shapes(layer["Metal2"]).insert(db.DBox(7.8, 1.5, 8.0, 6.0))
    top.shapes(layer["Metal3"]).insert(db.DBox(7.8, 5.8, 12.0, 6.0))
    for via, x, y in ((via1, 0.9, 1.6), (via1, 7.9, 1.6), (via2, 7.9, 5.9)):
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, y)))
    top.shapes(layer["Metal5"]).insert(db.DBox(0.0, 3.56, 20.0, 4.0))
    top.shapes(layer["TopMetal1"]).insert(db.DBox(2.0, 0.0, 7.0, 8.0))
    top.insert(db.DCellInstArray(strap_via.cell_index(), db.DTrans(4.5, 3.78)))

    # Make the change asked for
    if change == "metal2":
        top.shapes(layer["Metal2"]).insert(db.DBox(12.0, 2.0, 15.0, 2.2))
    elif change == "activ":
        top.shapes(layer["Activ"]).insert(db.DBox(14.0, 1.0, 15.0, 2.0))
    elif change == "topmetal1":
        top.shapes(layer["TopMetal1"]).insert(db.DBox(12.0, 0.0, 17.0, 8.0))
    elif change == "rewired":
        # Take the first Metal2 wire away, and reach the spare's input through a new via and Metal3
        for shape in list(top.shapes(layer["Metal2"]).each()):
            if shape.dbox == db.DBox(0.8, 1.5, 8.0, 1.7):
                shape.delete()
        top.shapes(layer["Metal3"]).insert(db.DBox(0.8, 5.8, 8.0, 6.0))
        top.insert(db.DCellInstArray(via2.cell_index(), db.DTrans(0.9, 5.9)))
        top.insert(db.DCellInstArray(via1.cell_index(), db.DTrans(0.9, 5.9)))
    return layout


# Sign-off's figures of a small level, and its clock report
def report(power=1.000, clock_power=0.400, setup=0.500):
    figures = {"power_mw": power, "clock_power_mw": clock_power, "clock_skew_ns": 0.050, "clock_latency_ns": 0.800,
               "utilisation_pct": 60.0, "placed_cells": 10, "wire_length_um": 1200.0, "vias": 40, "setup_slack_ns": setup,
               "hold_slack_ns": 0.080}
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            figures[f"setup_slack_{mode}_{corner}_ns"] = setup + (0.0 if corner.startswith("slow") else 1.0)
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.080 + (0.0 if corner.startswith("fast") else 0.1)
    items = [{"name": "total", "status": "pass", "text": f"{power:.2f} mW on the run test=workload, mode func, corner typ_1p20V_25C"}]
    return json.dumps({"name": "clock_block", "verdict": "PASS", "figures": figures,
                       "checks": {"power": {"status": "pass", "items": items, "figures": {}, "notes": []}}}, indent=1) + "\n"


def clock_report(skew=0.050, mean=0.800):
    columns = ["corner", "clock", "branch", "gate_level", "gate_arrival", "sinks", "registers", "levels", "reg_min", "reg_mean",
               "reg_max", "skew", "memories", "mem_min", "mem_max", "lead_min", "lead_max", "others", "mean_offset"]
    rows = []
    for corner, scale in (("slow", 1.0), ("typ", 0.65), ("fast", 0.45)):
        low = (mean - skew / 2) * scale
        rows.append([corner, "clk", "all", "", "", "3", "2", "2-3", f"{low:.3f}", f"{mean * scale:.3f}", f"{low + skew * scale:.3f}",
                     f"{skew * scale:.3f}", "1", "0.500", "0.500", "", "", "0", ""])
    return "\n".join("\t".join(row) for row in [columns] + rows) + "\n"


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "checks", "faults")

    # Layouts for the mask comparison
    for change in (None, "moved", "metal2", "activ", "topmetal1", "rewired"):
        path = os.path.join(out, "masks", f"{change or 'start'}.gds")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        mask_layout(change).write(path)
        say(f"wrote {os.path.relpath(path, ROOT)}")

    # A level whose west pin moved by one site
    write(os.path.join(out, "block_pin_moved.def"), small_def(cells=9320, west_pin_y=100.0 + SITE))

    # Sign-off folders and clock reports of a start and its ECO
    write(os.path.join(out, "eco_delta", "block.def"), clock_block_def(True))
    write(os.path.join(out, "eco_delta", "block_no_hold.def"), clock_block_def(False))
    write(os.path.join(out, "eco_delta", "start", "report.json"), report())
    write(os.path.join(out, "eco_delta", "eco_power", "report.json"), report(power=1.150, clock_power=0.470))
    write(os.path.join(out, "eco_delta", "eco_setup", "report.json"), report(setup=0.120))
    write(os.path.join(out, "eco_delta", "clock_start.tsv"), clock_report())
    write(os.path.join(out, "eco_delta", "clock_skew.tsv"), clock_report(skew=0.080))


if __name__ == "__main__":
    main()
