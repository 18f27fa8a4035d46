#!/usr/bin/env python3
# Bad inputs for the project's checks

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_faults: wrote {os.path.relpath(path, ROOT)}", flush=True)


# One accumulator bank, with a register between the read data and port A when asked
def bank_netlist(registered, low_delay_pin):
    lines = ["module merbabu_tf(clk, rst_n, vote);", "  input clk;", "  input rst_n;", "  input [31:0] vote;",
             "  wire high;", "  wire low;", "  wire [31:0] b_dout;", "  wire [31:0] a_din;",
             "  sg13g2_tiehi u_tie_high (.L_HI(high));", "  sg13g2_tielo u_tie_low (.L_LO(low));"]
    for bit in range(32):
        lines.append(f"  wire read_data_{bit};")
        lines.append(f"  wire sum_{bit};")
        lines.append(f"  sg13g2_dfrbpq_1 \\u_bank.read_data_reg[{bit}] (.CLK(clk), .D(b_dout[{bit}]), .RESET_B(rst_n), .Q(read_data_{bit}));")
        lines.append(f"  sg13g2_xor2_1 u_add_{bit} (.A(read_data_{bit}), .B(vote[{bit}]), .X(sum_{bit}));")
        if registered:
            lines.append(f"  sg13g2_dfrbpq_1 \\u_bank.write_data_reg[{bit}] (.CLK(clk), .D(sum_{bit}), .RESET_B(rst_n), .Q(a_din[{bit}]));")
        else:
            lines.append(f"  assign a_din[{bit}] = sum_{bit};")
    delay = "low" if low_delay_pin else "high"
    lines.append("  RM_IHPSG13_2P_256x32_c2_bm_bist \\u_bank.u_memory.u_macro (.A_CLK(clk), .B_CLK(clk), .A_DIN(a_din), .B_DOUT(b_dout), "
                 f".A_DLY(high), .B_DLY({delay}));")
    lines.append("  RM_IHPSG13_1P_256x32_c2_bm_bist \\u_lane.u_memory.u_macro (.A_CLK(clk), .A_DLY(high));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A small placed block: one macro, rows, cells and a pin on each edge
def small_def(cells, west_pin_y=100.0, height=300.0):
    units = 1000
    die = (0, 0, 600 * units, round(height * units))
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN merbabu_tf ;",
            f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {die[2]} {die[3]} ) ;"]
    rows = int((height - 20) // 3.78)
    for row in range(rows):
        text.append(f"ROW ROW_{row} CoreSite 10080 {10080 + row * 3780} {'FS' if row % 2 else 'N'} DO 1208 BY 1 STEP 480 0 ;")
    components = ["    - u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 150000 ) N ;"]
    for index in range(cells):
        components.append(f"    - u_cell_{index} sg13g2_nand2_1 + PLACED ( {10080 + (index % 1000) * 480} {10080 + (index // 1000) * 3780} ) N ;")
    components.append("    - u_fill_0 sg13g2_fill_8 + PLACED ( 10080 10080 ) N ;")
    text.append(f"COMPONENTS {len(components)} ;")
    text += components
    text.append("END COMPONENTS")
    pins = [("hit_valid", "Metal3", 0, round(west_pin_y * units), "( 0 -100 ) ( 720 100 )"),
            ("cand_valid", "Metal3", die[2], 100 * units, "( -720 -100 ) ( 0 100 )"),
            ("clk", "Metal2", 200 * units, 0, "( -100 0 ) ( 100 720 )"),
            ("ahb_hsel", "Metal2", 50 * units, die[3], "( -100 -720 ) ( 100 0 )")]
    text.append(f"PINS {len(pins)} ;")
    for name, layer, x, y, shape in pins:
        text.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;")
    text.append("END PINS")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


# TopMetal2 lines, two of them wide and 3 um apart over 60 um
def topmetal2_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("merbabu_tf")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0, 0, 6, 60))
    top.shapes(metal).insert(db.DBox(9, 0, 15, 60))
    top.shapes(metal).insert(db.DBox(40, 0, 42, 20))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)
    print(f"make_faults: wrote {os.path.relpath(path, ROOT)}", flush=True)


# The RTL with the reset of hresp taken out
def rtl_without_hresp_reset(out_dir):
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    shutil.copytree(os.path.join(ROOT, "rtl"), out_dir)
    path = os.path.join(out_dir, "ahb_slave.sv")
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(r"(\n\s*hresp\s*<=\s*1'b0;)", r"\n", text, count=1)
    if count != 1:
        sys.exit("make_faults: the reset of hresp is no longer where the patch expects it")
    with open(path, "w") as handle:
        handle.write(changed)
    print(f"make_faults: wrote {os.path.relpath(out_dir, ROOT)} without the reset of hresp", flush=True)


def route_folder(path, setup_ns, markers):
    os.makedirs(path, exist_ok=True)
    write(os.path.join(path, os.path.basename(path) + ".log"), f"worst slack max {setup_ns:.2f}\nworst slack min 0.08\ntns max 0.00\n")
    write(os.path.join(path, "drc.rpt"), "violation type: Short\n" * markers)
    write(os.path.join(path, "pending"), "")


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "checks", "faults")
    write(os.path.join(out, "bank_good.v"), bank_netlist(False, False))
    write(os.path.join(out, "bank_registered.v"), bank_netlist(True, False))
    write(os.path.join(out, "bank_low_delay.v"), bank_netlist(False, True))
    write(os.path.join(out, "block_good.def"), small_def(cells=9320))
    write(os.path.join(out, "block_sparse.def"), small_def(cells=6000))
    write(os.path.join(out, "strip_good.def"), small_def(cells=12400, height=282.0))
    write(os.path.join(out, "strip_moved.def"), small_def(cells=12400, height=282.0, west_pin_y=100.48))
    topmetal2_gds(os.path.join(out, "topmetal2.gds"))
    route_folder(os.path.join(out, "route_good"), 0.05, 0)
    route_folder(os.path.join(out, "route_late"), -0.12, 0)
    route_folder(os.path.join(out, "route_shorted"), 0.05, 2)
    rtl_without_hresp_reset(os.path.join(out, "rtl_no_hresp_reset"))
    for name, broken in (("scan_good", None), ("scan_broken", 6)):
        command = [sys.executable, os.path.join(HERE, "scan_chain_netlist.py"), os.path.join(out, name)]
        if broken is not None:
            command += ["--break-chain", str(broken)]
        subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
