#!/usr/bin/env python3
# Cut points of the lane-mask ECO

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from netlist import CONST0, CONST1, Netlist, NetlistError  # noqa: E402

TAG = "eco_cut_points"

# Terms that the patch reads from the start netlist: name, registers, function
TARGETS = [
    ("slot_busy_0", r"u_intake\.g_slots\[0\]\.marks\[\d+\]", "or"),
    ("slot_busy_1", r"u_intake\.g_slots\[1\]\.marks\[\d+\]", "or"),
    ("slot_busy_2", r"u_intake\.g_slots\[2\]\.marks\[\d+\]", "or"),
    ("slot_busy_3", r"u_intake\.g_slots\[3\]\.marks\[\d+\]", "or"),
]

parser = argparse.ArgumentParser(description="Find the nets of the start netlist that carry the terms the lane-mask patch reads.")
parser.add_argument("netlist", help="final netlist of the start level")
parser.add_argument("--out", required=True, help="table of the cut nets")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def log(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    log(text)
    log("FAIL")
    sys.exit(1)


# Turn a Liberty function into a Python expression on integers
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


log(f"reading {args.netlist}")
try:
    netlist = Netlist([args.netlist])
except NetlistError as error:
    fail(str(error))
log(f"{len(netlist.cells)} cells")

# Name each register by its instance without the synthesis suffix
registers = {}
for path, (cell, pins) in netlist.cells.items():
    if netlist.is_sequential(path) and "Q" in pins:
        registers[re.sub(r"\$_[A-Z0-9_]+_$", "", path)] = pins["Q"]

random.seed(args.seed)
compiled = {}
rows = []
for name, pattern, kind in TARGETS:
    members = sorted(register for register in registers if re.fullmatch(pattern, register))
    if not members:
        fail(f"{name}: no register matches {pattern}")
    sources = {registers[register]: index for index, register in enumerate(members)}

    # Build patterns: all zero, each register alone, then sparse random words
    width = 256
    values = {}
    for net, index in sources.items():
        word = 1 << (1 + index)
        for bit in range(2 + len(members), width):
            if random.random() < (0.5 if bit % 4 == 0 else 0.03):
                word |= 1 << bit
        values[net] = word
    full = (1 << width) - 1
    target = 0
    for word in values.values():
        target |= word
    if kind == "nor":
        target = ~target & full

    # Evaluate every cell whose inputs all come from these registers
    support = {net: 1 << index for net, index in sources.items()}
    pending = list(sources)
    while pending:
        net = pending.pop()
        for path, _ in netlist.loads.get(net, []):
            if netlist.is_sequential(path):
                continue
            cell, pins = netlist.cells[path]
            inputs = netlist.inputs(path)
            if not all(input_net in values or input_net in (CONST0, CONST1) for _, input_net in inputs):
                continue
            scope = {pin: (full if input_net == CONST1 else 0) if input_net in (CONST0, CONST1) else values[input_net]
                     for pin, input_net in inputs}
            reach = 0
            for _, input_net in inputs:
                reach |= support.get(input_net, 0)
            for pin, output_net in pins.items():
                if netlist.pins[cell].get(pin) != "OUTPUT" or output_net in values:
                    continue
                function = netlist.function(path, pin)
                if function is None:
                    continue
                if function not in compiled:
                    compiled[function] = compile_function(function)
                values[output_net] = eval(compiled[function], {}, scope) & full
                support[output_net] = reach
                pending.append(output_net)

    # Take the net of that function with the fewest loads, else its complement
    everything = (1 << len(members)) - 1
    found = []
    for net, word in values.items():
        if support.get(net) != everything:
            continue
        if word == target:
            found.append((len(netlist.loads.get(net, [])), net, "true"))
        elif word == ~target & full:
            found.append((len(netlist.loads.get(net, [])), net, "inverted"))
    if not found:
        fail(f"{name}: no net carries the {kind} of {len(members)} registers")
    found.sort()
    loads, net, polarity = found[0]
    log(f"{name}: {net} ({polarity}, {loads} loads) of {len(found)} nets, over {len(members)} registers")
    rows.append((name, net, polarity))

with open(args.out, "w") as handle:
    handle.write("# term\tnet\tpolarity\n")
    for name, net, polarity in rows:
        handle.write(f"{name}\t{net}\t{polarity}\n")
log(f"wrote {args.out}")
