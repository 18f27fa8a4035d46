#!/usr/bin/env python3
# Small layouts and netlists with spare groups

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import def_layout as dl

UNITS = 1000
SITE = 0.48
ROW = 3.78
DIE = (900.0, 600.0)
MARGIN = 10.08
GENERAL = [("nand2", 2), ("nor2", 2), ("inv_2", 2), ("and2", 1), ("or2", 1), ("a21oi", 1), ("o21ai", 1), ("xor2", 1),
           ("mux2", 1), ("buf_4", 1), ("dlygate4sd3", 1), ("sdfrbpq", 2), ("slgcp", 1), ("tielo", 5), ("tiehi", 1)]
STRONG = [(token, count) for token, count in GENERAL if token != "buf_4"] + [("buf_8", 2)]
REGISTER = [("sdfrbpq", 16), ("slgcp", 1), ("buf_4", 2), ("nor4", 4), ("nand4", 1), ("inv_2", 4), ("and2", 2), ("a21o", 16),
            ("tielo", 18), ("tiehi", 1)]
MIXES = {"general": (GENERAL, 4), "strong": (STRONG, 4), "register": (REGISTER, 8)}
MACRO = ("u_memory.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", 20.16, 400.26, "N")

masters, _ = dl.read_lef([dl.CELL_LEF])


def master_of(token):
    return "sg13g2_" + token + ("" if token in ("tielo", "tiehi") or re.search(r"_\d+$", token) else "_1")


def inputs_of(master):
    return sorted(pin for pin, lef_pin in masters[master]["pins"].items() if lef_pin["direction"] == "INPUT")


def snap(value, step):
    return round(round(value / step) * step, 3)


def row_y(row):
    return round(MARGIN + row * ROW, 3)


# Lay out a group in abutted rows from x and a core row, and wire its ties, clock gate and leaves
def spare_group(group, kind, zone, x, first_row, clock_net):
    mix, rows = MIXES[kind]
    cells = []
    for token, count in mix:
        cells += [(f"spare_{group}_{token}_{n}", master_of(token)) for n in range(count)]
    widths = [0.0] * rows
    placed = []
    for name, master in sorted(cells, key=lambda cell: -masters[cell[1]]["size"][0]):
        row = widths.index(min(widths))
        placed.append({"group": group, "kind": kind, "zone": zone, "cell": name, "master": master,
                       "x": snap(x + widths[row], SITE), "y": row_y(first_row + row), "orient": "FS" if (first_row + row) % 2 else "N"})
        widths[row] += masters[master]["size"][0]
    placed.sort(key=lambda row: cells.index((row["cell"], row["master"])))

    # Wire the clock path and hang every other input on the tie-lows, 8 each
    pins = {row["cell"]: {} for row in placed}
    gate = f"spare_{group}_slgcp_0"
    gated = f"spare_{group}_gclk"
    pins[gate]["CLK"] = clock_net
    pins[gate]["GCLK"] = gated
    leaves = [row["cell"] for row in placed if kind == "register" and row["master"] == "sg13g2_buf_4"]
    for index, leaf in enumerate(leaves):
        pins[leaf]["A"] = gated
        pins[leaf]["X"] = f"spare_{group}_leaf_{index}"
    flops = [row["cell"] for row in placed if row["master"] == "sg13g2_sdfrbpq_1"]
    for index, flop in enumerate(flops):
        pins[flop]["CLK"] = f"spare_{group}_leaf_{index * len(leaves) // len(flops)}" if leaves else gated
    tied = 0
    for row in placed:
        if row["master"] in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        for pin in inputs_of(row["master"]):
            if pin not in pins[row["cell"]]:
                pins[row["cell"]][pin] = f"spare_{group}_lo_{tied // 8}"
                tied += 1
    for n in range((tied + 7) // 8):
        pins[f"spare_{group}_tielo_{n}"]["L_LO"] = f"spare_{group}_lo_{n}"
    return placed, pins


# Build the block: a clock buffer, a functional gate, flip-flop and NAND, a memory and three groups
def block():
    rows = []
    pins = {}
    for group, kind, zone, x, first_row in (("g0", "general", "c1", 100.32, 23), ("s0", "strong", "s", 40.32, 66),
                                            ("reg", "register", "c2", 560.16, 50)):
        placed, wired = spare_group(group, kind, zone, x, first_row, "clknet_0_clk")
        rows += placed
        pins.update(wired)
    functional = [("clkbuf_0_clk", "sg13g2_buf_16", 480.0, 30, {"A": "clk", "X": "clknet_0_clk"}),
                  ("u_gate.u_cell", "sg13g2_slgcp_1", 500.16, 42, {"GATE": "data", "SCE": "scan_en", "CLK": "clknet_0_clk", "GCLK": "gated"}),
                  ("u_reg_0", "sg13g2_sdfrbpq_1", 540.0, 46, {"CLK": "gated", "D": "sum", "SCD": "data", "SCE": "scan_en",
                                                              "RESET_B": "high", "Q": "q"}),
                  ("u_logic_0", "sg13g2_nand2_1", 150.24, 36, {"A": "data", "B": "q", "Y": "sum"}),
                  ("u_tie_high", "sg13g2_tiehi", 160.32, 36, {"L_HI": "high"})]
    for name, master, x, row, wired in functional:
        rows.append({"group": None, "cell": name, "master": master, "x": x, "y": row_y(row), "orient": "FS" if row % 2 else "N"})
        pins[name] = dict(wired)
    return rows, pins


def nets_of(pins):
    nets = {}
    for cell, wired in pins.items():
        for pin, net in wired.items():
            nets.setdefault(net, []).append((cell, pin))
    return nets


def write_def(path, rows, pins, status=lambda row: "FIXED" if row["group"] else "PLACED"):
    core_rows = int((DIE[1] - 2 * MARGIN) // ROW)
    sites = int((DIE[0] - 2 * MARGIN) // SITE)
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN block ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
            f"DIEAREA ( 0 0 ) ( {round(DIE[0] * UNITS)} {round(DIE[1] * UNITS)} ) ;"]
    for row in range(core_rows):
        text.append(f"ROW ROW_{row} CoreSite {round(MARGIN * UNITS)} {round((MARGIN + row * ROW) * UNITS)} {'FS' if row % 2 else 'N'} "
                    f"DO {sites} BY 1 STEP {round(SITE * UNITS)} 0 ;")
    text.append(f"COMPONENTS {len(rows) + 2} ;")
    name, master, x, y, orient = MACRO
    text.append(f"    - {name} {master} + FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;")
    for row in rows:
        text.append(f"    - {row['cell']} {row['master']} + {status(row)} ( {round(row['x'] * UNITS)} {round(row['y'] * UNITS)} ) {row['orient']} ;")
    text.append(f"    - FILLER_0_0 sg13g2_fill_2 + PLACED ( {round(MARGIN * UNITS)} {round(MARGIN * UNITS)} ) N ;")
    text += ["END COMPONENTS", "PINS 4 ;"]
    for port, direction in (("clk", "INPUT"), ("data", "INPUT"), ("scan_en", "INPUT"), ("q", "OUTPUT")):
        text.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
    text.append("END PINS")
    nets = nets_of(pins)
    text.append(f"NETS {len(nets)} ;")
    for net, connections in sorted(nets.items()):
        head = [f"( PIN {net} )"] if net in ("clk", "data", "scan_en", "q") else []
        text.append(f"    - {net} " + " ".join(head + [f"( {cell} {pin} )" for cell, pin in connections]) + " + USE SIGNAL ;")
    text += ["END NETS", "END DESIGN"]
    write(path, "\n".join(text) + "\n")


def write_verilog(path, rows, pins):
    ports = ("clk", "data", "scan_en", "q")
    text = [f"module block ({', '.join(ports)});", "  input clk;", "  input data;", "  input scan_en;", "  output q;"]
    text += [f"  wire {net};" for net in sorted(nets_of(pins)) if net not in ports]
    for row in rows:
        wired = pins[row["cell"]]
        name = f"\\{row['cell']} " if re.search(r"\W", row["cell"]) else row["cell"]
        connections = [f".{pin}({wired.get(pin, '')})" for pin, lef_pin in sorted(masters[row["master"]]["pins"].items())
                       if lef_pin["use"] not in ("POWER", "GROUND")]
        text.append(f"  {row['master']} {name} (" + ", ".join(connections) + ");")
    text.append("endmodule")
    write(path, "\n".join(text) + "\n")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"spare_layout: wrote {os.path.relpath(path, ROOT)}", flush=True)


def main():
    out = sys.argv[1]
    rows, pins = block()
    spares = [row for row in rows if row["group"]]

    # Write the list and the chains
    columns = ["group", "kind", "zone", "cell", "master", "x", "y", "orient"]
    write(os.path.join(out, "spares_list.tsv"), "\n".join(["\t".join(columns)] + ["\t".join(
        f"{row[column]:.3f}" if column in ("x", "y") else row[column] for column in columns) for row in spares]) + "\n")
    write(os.path.join(out, "spares_chains.txt"), "chain\tclock\tlength\tfirst\tlast\n0\tclk\t1\tu_reg_0\tu_reg_0\n")
    write(os.path.join(out, "spares_chains_order.txt"), "chain\tposition\tflip-flop\n0\t0\tu_reg_0\n")

    # Keep the strong group FIRM beside FIXED ones, and leave a group's clock gate and flip-flops free
    def status(row):
        if row["group"] == "g0" and row["master"] in ("sg13g2_slgcp_1", "sg13g2_sdfrbpq_1"):
            return "PLACED"
        return "FIRM" if row["group"] == "s0" else "FIXED" if row["group"] else "PLACED"
    write_def(os.path.join(out, "spares_good.def"), rows, pins, status)
    write_verilog(os.path.join(out, "spares_good.v"), rows, pins)

    # Take out a spare
    missing = "spare_g0_xor2_0"
    write_def(os.path.join(out, "spares_missing.def"), [row for row in rows if row["cell"] != missing],
              {cell: wired for cell, wired in pins.items() if cell != missing})

    # Move a spare by two sites
    moved = [dict(row, x=round(row["x"] + 2 * SITE, 3)) if row["cell"] == "spare_g0_mux2_0" else row for row in rows]
    write_def(os.path.join(out, "spares_moved.def"), moved, pins)

    # Use a spare's output in the design
    connected = {cell: dict(wired) for cell, wired in pins.items()}
    connected["spare_g0_nand2_0"]["Y"] = "eco_sum"
    connected["u_logic_0"]["B"] = "eco_sum"
    write_def(os.path.join(out, "spares_connected.def"), rows, connected)
    write_verilog(os.path.join(out, "spares_connected.v"), rows, connected)


if __name__ == "__main__":
    main()
