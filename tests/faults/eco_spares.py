#!/usr/bin/env python3
# Small ECO inputs with used spare cells

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import make_faults as mf
import spare_layout as sl

COLUMNS = ["cell", "group", "master", "role", "builds", "x", "y", "pins"]
BUILDS = {"spare_g0_sdfrbpq_0": "u_csr.edge_veto[0]$_DFF_PP0_", "spare_g0_sdfrbpq_1": "u_csr.edge_veto[1]$_DFF_PP0_",
          "spare_g0_slgcp_0": "u_csr.u_veto_clock_gate.u_cell"}
ROLES = {"spare_g0_sdfrbpq_0": "register", "spare_g0_sdfrbpq_1": "register", "spare_g0_slgcp_0": "clock_gate",
         "spare_g0_nand2_0": "logic", "spare_g0_buf_4_0": "buffer", "spare_g0_dlygate4sd3_0": "delay"}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"eco_spares: wrote {os.path.relpath(path, ROOT)}", flush=True)


def signal_pins(master):
    return sorted(pin for pin, lef_pin in sl.masters[master]["pins"].items() if lef_pin["use"] not in ("POWER", "GROUND"))


# Rewire group g0 of the spare block as the veto's register
# Both flip-flops follow u_reg_0 on its chain behind the group's gate, a
# NAND builds the next state, a delay cell holds the second flip-flop's
# data and the buffer drives u_logic_0 in place of the data port.
def eco_block():
    rows, pins = sl.block()
    eco = {cell: dict(wired) for cell, wired in pins.items()}
    eco["spare_g0_slgcp_0"].update(GATE="data", SCE="scan_en")
    eco["spare_g0_sdfrbpq_0"].update(D="veto_next", SCD="q", SCE="scan_en", RESET_B="high", Q="veto_0")
    eco["spare_g0_sdfrbpq_1"].update(D="veto_0_late", SCD="veto_0", SCE="scan_en", RESET_B="high", Q="veto_1")
    eco["spare_g0_nand2_0"].update(A="data", B="q", Y="veto_next")
    eco["spare_g0_dlygate4sd3_0"].update(A="veto_0", X="veto_0_late")
    eco["spare_g0_buf_4_0"].update(A="veto_1", X="veto")
    eco["u_logic_0"]["A"] = "veto"
    return rows, eco


def used_list(rows, pins, cells):
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        if row["cell"] not in cells:
            continue
        wired = " ".join(f"{pin}={pins[row['cell']].get(pin) or '-'}" for pin in signal_pins(row["master"]))
        lines.append("\t".join([row["cell"], row["group"], row["master"], ROLES[row["cell"]], BUILDS.get(row["cell"], "-"),
                                f"{row['x']:.3f}", f"{row['y']:.3f}", wired]))
    return "\n".join(lines) + "\n"


# Hold the flip-flops and gate of g0 free and the strong group firm, as spare_layout does
def status(row):
    if row["group"] == "g0" and row["master"] in ("sg13g2_slgcp_1", "sg13g2_sdfrbpq_1"):
        return "PLACED"
    return "FIRM" if row["group"] == "s0" else "FIXED" if row["group"] else "PLACED"


def spare_inputs(out):
    rows, eco = eco_block()
    write(os.path.join(out, "spares_eco_used.tsv"), used_list(rows, eco, ROLES))
    sl.write_def(os.path.join(out, "spares_eco.def"), rows, eco, status)
    write(os.path.join(out, "spares_eco_chains.txt"), "chain\tclock\tlength\tfirst\tlast\n0\tclk\t3\tu_reg_0\tspare_g0_sdfrbpq_1\n")

    # Wire an unlisted spare's input to the data port
    stray = {cell: dict(wired) for cell, wired in eco.items()}
    stray["spare_g0_nor2_0"]["A"] = "data"
    sl.write_def(os.path.join(out, "spares_eco_stray.def"), rows, stray, status)

    # Netlists for the prover's copy: as listed, the first flip-flop's data on the port, and no map for the flip-flops
    sl.write_verilog(os.path.join(out, "spares_eco.v"), rows, eco)
    shutil.copy(os.path.join(out, "spares_eco_used.tsv"), os.path.join(out, "spares_eco_spares_used.tsv"))
    wrong = {cell: dict(wired) for cell, wired in eco.items()}
    wrong["spare_g0_sdfrbpq_0"]["D"] = "data"
    sl.write_verilog(os.path.join(out, "spares_eco_wrong.v"), rows, wrong)
    shutil.copy(os.path.join(out, "spares_eco_used.tsv"), os.path.join(out, "spares_eco_wrong_spares_used.tsv"))
    sl.write_verilog(os.path.join(out, "spares_eco_unmapped.v"), rows, eco)
    write(os.path.join(out, "spares_eco_unmapped_spares_used.tsv"),
          used_list(rows, eco, [cell for cell, role in ROLES.items() if role != "register"]))


# Splice a spare flip-flop into chain 2 of the scan netlist, behind its own gate
# It goes first on the chain, because its gated clock comes a few steps
# after the chain's buffered one in the simulation without delays, and it
# would take its predecessor's new state. The second spare flip-flop stays
# tied. With spliced false, the used one drives a buffer of the design but
# stays off the chains.
def scan_inputs(out, name, spliced):
    folder = os.path.join(out, name)
    subprocess.run([sys.executable, os.path.join(HERE, "scan_chain_netlist.py"), folder], check=True)
    path = os.path.join(folder, "merbabu_tf.v")
    with open(path) as handle:
        text = handle.read()
    scan_data = "scan_in[2]" if spliced else "low"
    cells = ["  wire spare_g0_gclk;", "  wire spare_g0_lo_0;", "  wire veto_q;", "  wire veto_out;",
             "  sg13g2_tielo spare_g0_tielo_0 (.L_LO(spare_g0_lo_0));",
             "  sg13g2_slgcp_1 spare_g0_slgcp_0 (.GATE(low), .SCE(scan_en), .CLK(clk), .GCLK(spare_g0_gclk));",
             f"  sg13g2_sdfrbpq_1 spare_g0_sdfrbpq_0 (.CLK(spare_g0_gclk), .D(low), .SCD({scan_data}), .SCE(scan_en), .RESET_B(rst_n), .Q(veto_q));",
             "  sg13g2_sdfrbpq_1 spare_g0_sdfrbpq_1 (.CLK(spare_g0_gclk), .D(spare_g0_lo_0), .SCD(spare_g0_lo_0), .SCE(spare_g0_lo_0), "
             ".RESET_B(spare_g0_lo_0));",
             "  sg13g2_buf_2 u_veto_buffer (.A(veto_q), .X(veto_out));"]
    if spliced:
        text, count = re.subn(r"(chain2_flop0 \(.*?\.SCD\()scan_in\[2\]\)", r"\1veto_q)", text)
        if count != 1:
            sys.exit("eco_spares: chain 2 of the scan netlist is not where the splice expects it")
    text = text.replace("endmodule", "\n".join(cells) + "\nendmodule")
    write(path, text)
    summary_path = os.path.join(folder, "scan_chains.txt")
    with open(summary_path) as handle:
        summary = handle.read()
    if spliced:
        summary = re.sub(r"^2\tclk\t(\d+)\tchain2_flop0\t", lambda match: f"2\tclk\t{int(match.group(1)) + 1}\tspare_g0_sdfrbpq_0\t",
                         summary, flags=re.M)
    write(summary_path, summary)


# Add a spare group under the first region tap of the clock block, its first flip-flop used
def clock_inputs(out):
    text = mf.clock_block_def(True)
    components = [("spare_g0_slgcp_0", "sg13g2_slgcp_1", 240, 40), ("spare_g0_sdfrbpq_0", "sg13g2_sdfrbpq_1", 250, 40),
                  ("spare_g0_sdfrbpq_1", "sg13g2_sdfrbpq_1", 270, 40), ("spare_g0_tielo_0", "sg13g2_tielo", 290, 40),
                  ("u_veto_buffer", "sg13g2_buf_1", 300, 40)]
    nets = [("spare_g0_gclk", ["spare_g0_slgcp_0 GCLK", "spare_g0_sdfrbpq_0 CLK", "spare_g0_sdfrbpq_1 CLK"]),
            ("spare_g0_lo_0", ["spare_g0_tielo_0 L_LO", "spare_g0_sdfrbpq_1 D", "spare_g0_sdfrbpq_1 SCD", "spare_g0_sdfrbpq_1 SCE",
                               "spare_g0_sdfrbpq_1 RESET_B"]),
            ("veto_q", ["spare_g0_sdfrbpq_0 Q", "u_veto_buffer A"])]
    joined = {"clknet_tap_s_1": ["spare_g0_slgcp_0 CLK"], "high": ["spare_g0_slgcp_0 GATE", "spare_g0_sdfrbpq_0 RESET_B"],
              "low": ["spare_g0_slgcp_0 SCE", "spare_g0_sdfrbpq_0 SCE"], "hit_valid": ["spare_g0_sdfrbpq_0 D", "spare_g0_sdfrbpq_0 SCD"]}
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + len(components)} ;\n"
                        + "\n".join(f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;" for name, master, x, y in components))
    for net, pins in joined.items():
        text, found = re.subn(rf"^(    - {net} \(.*?) ;$", lambda match: match.group(1) + "".join(f" ( {pin} )" for pin in pins) + " ;", text, flags=re.M)
        if found != 1:
            sys.exit(f"eco_spares: the clock block has no net {net}")
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"NETS {count} ;", f"NETS {count + len(nets)} ;\n"
                        + "\n".join(f"    - {net} " + " ".join(f"( {pin} )" for pin in pins) + " ;" for net, pins in nets))
    write(os.path.join(out, "clock_block_spares.def"), text)


# A configuration with the placeholders, and the changes of a hand-made ECO
def frozen_inputs(out):
    arrivals = ["cell\treason", "spare_g0_sdfrbpq_0\tits clock gate opens", "spare_g0_sdfrbpq_1\tits clock gate opens"]
    write(os.path.join(out, "frozen_arrivals.tsv"), "\n".join(arrivals) + "\n")
    with open(os.path.join(ROOT, "signoff", "merbabu_tf_eco2.toml")) as handle:
        config = handle.read()
    config = re.sub(r"^except = .*$", "except = []", config, flags=re.M)
    config = re.sub(r"^reason = .*$", 'reason = ""', config, flags=re.M)
    for name in ("frozen_placeholders.toml", "frozen_written.toml"):
        write(os.path.join(out, name), config)


def main():
    out = sys.argv[1]
    spare_inputs(out)
    scan_inputs(out, "scan_spare_good", True)
    scan_inputs(out, "scan_spare_off", False)
    clock_inputs(out)
    frozen_inputs(out)


if __name__ == "__main__":
    main()
