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


# Sign-off slacks of two corners, and flow tables that match them, stop short or miss them
def correlation_inputs(out):
    endpoints = {"slow": [("u_csr.resp_rdata[10]$_DFFE_PP0P_/D", 0.053), ("g_pair[7].g_lane[1].u_lane.u_clock_gate.u_cell/GATE", 0.150),
                          ("u_finder.peaks[10]$_DFF_PP0_/D", 0.184), ("u_csr.resp_rdata[8]$_DFFE_PP0P_/D", 0.188)],
                 "fast": [("u_finder.centre_rows[242]$_DFFE_PP_/SCD", 0.107), ("g_pair[2].g_lane[0].u_lane.u_stage[4]$_DFF_P_/D", 0.109),
                          ("g_pair[2].u_bank.u_memory.u_macro/A_DIN[21]", 0.297)]}
    folders = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
    for corner, rows in endpoints.items():
        lines = ["cell\tsg13g2_buf_4\t0.1"]
        # The other check of each corner lies far from the flow's
        for side, shift in (("max", 0.0 if corner == "slow" else 2.3), ("min", 0.0 if corner == "fast" else 0.3)):
            lines += [f"slack\t{side}\t{'setup' if side == 'max' else 'hold'}\t0\t{slack + shift:.6f}\t{pin}\tu_start/Q" for pin, slack in rows]
        lines += ["worst\tmax\t0.053", "end"]
        write(os.path.join(out, "correlation_signoff", "timing", "func", folders[corner], "sta.tsv"), "\n".join(lines) + "\n")
    good = ["corner\tcheck\tendpoint\tslack_ns"]
    good += [f"slow\tsetup\t{pin}\t{slack + 0.004:.6f}" for pin, slack in endpoints["slow"]]
    good += [f"fast\thold\t{pin}\t{slack - 0.002:.6f}" for pin, slack in endpoints["fast"]]
    write(os.path.join(out, "correlation_good.tsv"), "\n".join(good) + "\n")
    far = list(good)
    far[2] = far[2].replace("0.154000", "0.230000")
    write(os.path.join(out, "correlation_far.tsv"), "\n".join(far) + "\n")
    cut = "\n".join(good)
    write(os.path.join(out, "correlation_cut.tsv"), cut[:cut.index("g_pair[2].g_lane[0]") + 12])


# A gated clock, two scan flip-flops, a memory and a hold buffer, with or without the buffer
# A trunk buffer north of the band of one macro feeds two region taps south of
# it; its net crosses the band, which is only reported. With the crossing leaf,
# reg_b sits north of the band, away from the buffer under the gate. Without
# taps, the taps keep their places under the names that the tree builder gives.
def clock_block_def(with_hold, taps=True, crossing_leaf=False):
    tap_1, tap_2 = ("clktap_s_1", "clktap_s_2") if taps else ("clkbuf_0_clk", "clkbuf_1_clk")
    net_1, net_2 = ("clknet_tap_s_1", "clknet_tap_s_2") if taps else ("clknet_0_clk", "clknet_1_clk")
    components = [("clktrunk_0", "sg13g2_buf_16", 300, 260), (tap_1, "sg13g2_buf_16", 200, 20), (tap_2, "sg13g2_buf_16", 40, 20),
                  ("u_gate.u_clock_gate.u_cell", "sg13g2_slgcp_1", 220, 40), ("u_leaf", "sg13g2_buf_4", 300, 60),
                  ("reg_a", "sg13g2_sdfrbpq_1", 60, 40), ("reg_b", "sg13g2_sdfrbpq_1", 320, 260 if crossing_leaf else 80),
                  ("u_high", "sg13g2_tiehi", 400, 20), ("u_low", "sg13g2_tielo", 420, 20)]
    nets = [("clk", ["PIN clk", "clktrunk_0 A"]), ("clknet_trunk_0", ["clktrunk_0 X", f"{tap_1} A", f"{tap_2} A"]),
            (net_1, [f"{tap_1} X", "u_gate.u_clock_gate.u_cell CLK"]), (net_2, [f"{tap_2} X", "reg_a CLK"]),
            ("gated", ["u_gate.u_clock_gate.u_cell GCLK", "u_leaf A", "u_memory.u_macro A_CLK"]), ("gated_leaf", ["u_leaf X", "reg_b CLK"]),
            ("high", ["u_high L_HI", "u_gate.u_clock_gate.u_cell GATE", "reg_a RESET_B", "reg_b RESET_B", "u_memory.u_macro A_DLY"]),
            ("low", ["u_low L_LO", "u_gate.u_clock_gate.u_cell SCE", "reg_a SCE", "reg_b SCE", "reg_a SCD"]),
            ("hit_valid", ["PIN hit_valid", "reg_a D"]), ("cand_valid", ["PIN cand_valid", "reg_b Q"])]
    if with_hold:
        components.append(("hold1", "sg13g2_dlygate4sd3_1", 150, 60))
        nets += [("first", ["reg_a Q", "hold1 A", "reg_b D"]), ("first_late", ["hold1 X", "reg_b SCD"])]
    else:
        nets.append(("first", ["reg_a Q", "reg_b D", "reg_b SCD"]))
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN clock_block ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 600000 300000 ) ;", f"COMPONENTS {len(components) + 1} ;"]
    text += [f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;" for name, master, x, y in components]
    # The macro spans x 100 to 516.64 um and y 120 to 238.78 um, its clock pin on the south edge.
    text += ["    - u_memory.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 120000 ) N ;"]
    text += ["END COMPONENTS", "PINS 3 ;"]
    for name, direction in (("clk", "INPUT"), ("hit_valid", "INPUT"), ("cand_valid", "OUTPUT")):
        text.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    text += ["END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        text.append(f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " ;")
    text += ["END NETS", "END DESIGN"]
    return "\n".join(text) + "\n"


# Constraints and parasitics of the clock block, and a SPEF cut off in its header
def clock_block(out):
    write(os.path.join(out, "clock_block.def"), clock_block_def(True))
    write(os.path.join(out, "clock_block_place.def"), clock_block_def(False))
    write(os.path.join(out, "clock_block_crossing.def"), clock_block_def(True, crossing_leaf=True))
    write(os.path.join(out, "clock_block_no_taps.def"), clock_block_def(True, taps=False))
    write(os.path.join(out, "clock_block.sdc"), "create_clock -name clk -period 6.666 [get_ports clk]\n"
          "set_input_delay 1.0 -clock clk [get_ports hit_valid]\nset_output_delay 1.0 -clock clk [get_ports cand_valid]\n")
    header = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"clock_block\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"", "*VERSION \"\"",
              "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
              "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY"]
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        write(os.path.join(out, "clock_block_spef", f"{corner}.spef"), "\n".join(header + ["", "*D_NET clk 0.002", "*CONN", "*P clk I",
                                                                                      "*I clktrunk_0:A I", "*CAP", "1 clk 0.002", "*END"]) + "\n")
        write(os.path.join(out, "clock_block_spef_cut", f"{corner}.spef"), "\n".join(header[:9]) + "\n*D_NET clk\n")


# A block with a port of each group and a Liberty view whose figures are far from its timing
def liberty_block(out):
    registers = [("reg_hit", "clk", "hit_valid", "ready_d"), ("reg_data", "clk", "hit_data[0]", "cand_d"),
                 ("reg_ready", "clk", "ready_d", "hit_ready"), ("reg_cand", "clk", "cand_d", "cand_valid"),
                 ("reg_cand_data", "clk", "ready_d", "cand_data[0]"), ("reg_bus", "hclk", "ahb_hsel", "bus_d"),
                 ("reg_bus_out", "hclk", "bus_d", "ahb_hrdata[0]")]
    ports = [("clk", "INPUT"), ("hclk", "INPUT"), ("hit_valid", "INPUT"), ("hit_data[0]", "INPUT"), ("hit_ready", "OUTPUT"),
             ("cand_valid", "OUTPUT"), ("cand_data[0]", "OUTPUT"), ("ahb_hsel", "INPUT"), ("ahb_hrdata[0]", "OUTPUT")]
    port_names = {name for name, _ in ports}
    nets = {"clk": ["PIN clk", "u_clock A"], "clk_tree": ["u_clock X"], "hclk": ["PIN hclk"], "high": ["u_high L_HI"]}
    for name, clock, data, output in registers:
        nets["clk_tree" if clock == "clk" else "hclk"].append(f"{name} CLK")
        nets["high"].append(f"{name} RESET_B")
        nets.setdefault(data, [f"PIN {data}"] if data in port_names else []).append(f"{name} D")
        nets.setdefault(output, [f"PIN {output}"] if output in port_names else []).append(f"{name} Q")
    components = [("u_clock", "sg13g2_buf_4"), ("u_high", "sg13g2_tiehi")] + [(name, "sg13g2_dfrbpq_1") for name, *_ in registers]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN liberty_block ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 200000 200000 ) ;", f"COMPONENTS {len(components)} ;"]
    text += [f"    - {name} {master} ;" for name, master in components]
    text += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    text += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in ports]
    text += ["END PINS", f"NETS {len(nets)} ;"]
    text += [f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " ;" for name, pins in nets.items()]
    text += ["END NETS", "END DESIGN"]
    write(os.path.join(out, "liberty_block.def"), "\n".join(text) + "\n")
    write(os.path.join(out, "liberty_block.sdc"), "\n".join([
        "create_clock -name clk -period 6.666 [get_ports clk]", "create_clock -name hclk -period 13.333 [get_ports hclk]",
        "set_propagated_clock [all_clocks]",
        "set_input_delay 1.0 -clock clk [get_ports {hit_valid hit_data[0]}]",
        "set_output_delay 1.0 -clock clk [get_ports {hit_ready cand_valid cand_data[0]}]",
        "set_input_delay 2.0 -clock hclk [get_ports ahb_hsel]", "set_output_delay 2.0 -clock hclk [get_ports {ahb_hrdata[0]}]",
        "set_load 0.02 [all_outputs]"]) + "\n")
    header = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"liberty_block\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"", "*VERSION \"\"",
              "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
              "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY"]
    tree = ["", "*D_NET clk_tree 0.01", "*CONN", "*I u_clock:X O"] + [f"*I {name}:CLK I" for name, clock, *_ in registers if clock == "clk"]
    tree += ["*CAP", "1 clk_tree 0.01", "*END"]
    write(os.path.join(out, "liberty_far", "liberty_block_slow_1p08V_125C.spef"), "\n".join(header + tree) + "\n")

    # Write a view whose checks and delays lie about a nanosecond from the block's
    templates = ["  lu_table_template(check) {", "    variable_1 : related_pin_transition;", "    variable_2 : constrained_pin_transition;",
                 "    index_1(\"0,0.5\");", "    index_2(\"0,0.5\");", "  }", "  lu_table_template(delay) {",
                 "    variable_1 : input_net_transition;", "    variable_2 : total_output_net_capacitance;", "    index_1(\"0,0.5\");",
                 "    index_2(\"0.001,0.1\");", "  }"]

    def table(kind, template, value):
        return [f"        {kind}({template}) {{", f"          values(\"{value:.3f},{value + 0.1:.3f}\", \"{value + 0.1:.3f},{value + 0.2:.3f}\");", "        }"]

    pins = []
    for name, direction in ports:
        pins += [f"    pin(\"{name}\") {{", f"      direction : {direction.lower()};"]
        if name in ("clk", "hclk"):
            pins += ["      clock : true;", "    }"]
            continue
        clock = "hclk" if name.startswith("ahb") else "clk"
        if direction == "INPUT":
            for check, value in (("setup_rising", 1.2), ("hold_rising", 1.1)):
                pins += ["      timing() {", f"        related_pin : \"{clock}\";", f"        timing_type : {check};"]
                pins += table("rise_constraint", "check", value) + table("fall_constraint", "check", value) + ["      }"]
        else:
            for early, value in ((True, 2.4), (False, 2.6)):
                pins += ["      timing() {", f"        related_pin : \"{clock}\";", "        timing_type : rising_edge;"]
                pins += ["        sdf_cond : \"1'b1\";"] if early else []
                pins += table("cell_rise", "delay", value) + table("cell_fall", "delay", value) + ["      }"]
        pins.append("    }")
    library = ["library (liberty_block_slow_1p08V_125C) {", "  time_unit : \"1ns\";", "  capacitive_load_unit (1,pF);"] + templates
    library += ["  cell (liberty_block) {"] + pins + ["  }", "}"]
    for folder in ("liberty_far", "liberty_no_spef"):
        write(os.path.join(out, folder, "liberty_block_slow_1p08V_125C.lib"), "\n".join(library) + "\n")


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
    correlation_inputs(out)
    rtl_without_hresp_reset(os.path.join(out, "rtl_no_hresp_reset"))
    liberty_block(out)
    clock_block(out)
    for name, broken in (("scan_good", None), ("scan_broken", 6)):
        command = [sys.executable, os.path.join(HERE, "scan_chain_netlist.py"), os.path.join(out, name)]
        if broken is not None:
            command += ["--break-chain", str(broken)]
        subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
