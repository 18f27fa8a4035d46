#!/usr/bin/env python3
# Edge-veto ECO mapping onto spare cells

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from netlist import CONST0, CONST1, Netlist, NetlistError  # noqa: E402

TAG = "veto_eco_map"
WIDTH = 1024
FULL = (1 << WIDTH) - 1
FANOUT = 8
REACH = 350.0

parser = argparse.ArgumentParser(description="Find the cut nets of the edge-veto change on a routed level and map the change onto its spare cells.")
parser.add_argument("--level", required=True, help="the ECO level")
parser.add_argument("--start", required=True, help="final netlist of the start level")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the start level")
parser.add_argument("--spares", required=True, help="the start level's list of spares")
parser.add_argument("--chains", required=True, help="the start level's chain table")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL, for the new registers' names")
parser.add_argument("--out", required=True, help="folder of the ECO")
parser.add_argument("--arrivals-slow", required=True, help="clock arrivals near the pair at the slow corner")
parser.add_argument("--arrivals-fast", required=True, help="clock arrivals near the pair at the fast corner")
parser.add_argument("--avoid", help="spare cells whose pins the router could not reach in an earlier attempt, one a line")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Read the start netlist and the placement
say(f"reading {args.start}")
try:
    netlist = Netlist([args.start])
except NetlistError as error:
    fail(str(error))

place = {}
pin_net = {}
net_pins = collections.defaultdict(list)
clock_nets = set()
with open(args.def_file) as handle:
    section = None
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
        elif section == "NETS":
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                head = text.split("+", 1)[0]
                name = head.split()[1].replace("\\", "")
                if "+ USE CLOCK" in text:
                    clock_nets.add(name)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = instance.replace("\\", "")
                    pin_net[(instance, pin)] = name
                    net_pins[name].append((instance, pin))
say(f"{len(netlist.cells)} cells, {len(place)} placed, {len(net_pins)} nets")


# Name a netlist net by the DEF net on one of its pins
def def_net(net):
    pins = list(netlist.loads.get(net, []))
    driver = netlist.driver.get(net)
    if driver and driver[0] != "port":
        pins.insert(0, driver)
    for path, pin in pins:
        if (path, pin) in pin_net:
            return pin_net[(path, pin)]
    if driver and driver[0] == "port":
        return driver[1]
    fail(f"net {net} has no pin in the DEF")


# Read the spare groups
spares = {}
groups = collections.defaultdict(lambda: {"cells": collections.defaultdict(list), "kind": None, "points": []})
with open(args.spares) as handle:
    columns = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(columns, line.rstrip("\n").split("\t")))
        token = re.sub(r"_1$", "", re.sub(r"^sg13g2_", "", row["master"]))
        spares[row["cell"]] = row
        group = groups[row["group"]]
        group["kind"] = row["kind"]
        group["cells"][token].append(row["cell"])
        group["points"].append((float(row["x"]), float(row["y"])))
for group in groups.values():
    points = group["points"]
    group["centre"] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
say(f"{len(spares)} spares in {len(groups)} groups")


# Simulate the start netlist on random words
# Registers, memories and ports are free. In the words that choose the nets
# the request address favours 0x30 and 0x34 and their neighbours, and the
# slots are often empty, so that the decode terms and mask_free take both
# values often enough; the mapping is checked again on words drawn apart,
# with the address's low byte uniform.
def register_q(pattern):
    found = [path for path in netlist.cells if re.fullmatch(pattern, path) and path.endswith("_")]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return netlist.cells[found[0]][1]["Q"]


def bits(probability):
    word = 0
    for bit in range(WIDTH):
        if random.random() < probability:
            word |= 1 << bit
    return word


# Copies of a register, which placement made for fanout, share its value
copies = []
for path, (cell, pins) in netlist.cells.items():
    match = re.match(r"(.*)_\d+$", path)
    if match and match.group(1) in netlist.cells and netlist.is_sequential(path) and netlist.is_sequential(match.group(1)):
        copies.append((pins["Q"], netlist.cells[match.group(1)][1]["Q"]))
address = [register_q(rf"u_bridge\.req_addr\[{bit}\]\$\w+") for bit in range(16)]
marks = collections.defaultdict(list)
for path in netlist.cells:
    match = re.fullmatch(r"u_intake\.g_slots\[(\d)\]\.marks\[\d+\]\$\w+", path)
    if match:
        marks[int(match.group(1))].append(netlist.cells[path][1]["Q"])
compiled = {}


def evaluate(cells, value):
    users = collections.defaultdict(list)
    waiting = {}
    ready = []
    for path, (cell, pins) in cells.items():
        if netlist.pins[cell] is None or cell in netlist.sequential or cell.startswith("RM_IHPSG13"):
            continue
        inputs = [net for pin, net in pins.items() if netlist.pins[cell].get(pin) == "INPUT"]
        missing = {net for net in inputs if net not in value}
        waiting[path] = len(missing)
        for net in missing:
            users[net].append(path)
        if not missing:
            ready.append(path)
    while ready:
        path = ready.pop()
        cell, pins = cells[path]
        scope = {pin: value.get(net, 0) for pin, net in pins.items() if netlist.pins[cell].get(pin) == "INPUT"}
        for pin, net in pins.items():
            if netlist.pins[cell].get(pin) != "OUTPUT" or net in value:
                continue
            function = netlist.functions.get((cell, pin))
            if function is None:
                continue
            if function not in compiled:
                compiled[function] = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), function, "eval")
            value[net] = eval(compiled[function], {}, scope) & FULL
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    return value


def draw(seed, uniform):
    random.seed(seed)
    value = {CONST0: 0, CONST1: FULL}
    for path, (cell, pins) in netlist.cells.items():
        if netlist.is_sequential(path) or cell.startswith("RM_IHPSG13"):
            for pin, net in pins.items():
                if netlist.pins[cell].get(pin) == "OUTPUT":
                    value[net] = random.getrandbits(WIDTH)
    for net, driver in netlist.driver.items():
        if driver[0] == "port":
            value[net] = random.getrandbits(WIDTH)
    words = [0] * 16
    for bit in range(WIDTH):
        choice = random.random()
        if uniform:
            word = random.getrandbits(8) if choice < 0.5 else random.getrandbits(16)
        elif choice < 0.5:
            word = random.choice((0x30, 0x34))
        elif choice < 0.8:
            word = random.choice((0x30, 0x34)) ^ (1 << random.randrange(16))
        else:
            word = random.getrandbits(16)
        for index in range(16):
            if word >> index & 1:
                words[index] |= 1 << bit
    for index in range(16):
        value[address[index]] = words[index]
    value[register_q(r"u_csr\.run\$\w+")] = bits(0.3)
    for slot in range(4):
        empty = bits(0.75)
        for net in marks[slot]:
            value[net] = bits(0.1) & ~empty & FULL
    for pattern in (r"u_csr\.intercept_waiting\$\w+", r"u_csr\.wait_count\[\d\]\$\w+"):
        for path in netlist.cells:
            if re.fullmatch(pattern, path):
                value[netlist.cells[path][1]["Q"]] = bits(0.4)
    for copy, original in copies:
        value[copy] = value[original]
    evaluate(netlist.cells, value)
    return value


# Terms of the change on the start netlist's registers
def terms_of(value, idle_inverted=None):
    def q(pattern):
        return value[register_q(pattern)]

    term = {}
    busy = 0
    for slot in range(4):
        for net in marks[slot]:
            busy |= value[net]
    term["write"] = q(r"u_bridge\.req_write\$\w+")
    term["valid"] = q(r"u_bridge\.req_valid\$\w+")
    run = q(r"u_csr\.run\$\w+")
    idle = q(r"idle\$\w+")
    waiting = q(r"u_csr\.intercept_waiting\$\w+")
    count = [q(rf"u_csr\.wait_count\[{bit}\]\$\w+") for bit in range(2)]
    term["intercept_ready"] = waiting & ~count[0] & ~count[1] & FULL
    # Synthesis may keep idle inverted in its register: take the polarity that a net carries
    if idle_inverted is None:
        idle_inverted = not any(word == (~(~run & idle & ~busy) & FULL) for word in value.values())
    term["idle_inverted"] = idle_inverted
    term["mask_free"] = ~run & (~idle if idle_inverted else idle) & ~busy & FULL
    term["column"] = [q(rf"u_finder\.centre_column\[{bit}\]\$_DFF_P_") for bit in range(5)]
    term["wdata"] = [q(rf"u_bridge\.req_wdata\[{bit}\]\$\w+") for bit in range(2)]
    stage2 = q(r"u_reset_sync\.stage2\$\w+")
    ports = {name: value[netlist.find(name)] for name in ("rst_n", "test_mode", "scan_en")}
    term["scan_en"] = ports["scan_en"]
    term["reset"] = ((ports["test_mode"] & ports["rst_n"]) | (~ports["test_mode"] & stage2)) & FULL
    a = [value[net] for net in address]
    upper_zero = FULL
    for index in range(8, 16):
        upper_zero &= ~a[index]
    select = FULL
    for index in range(16):
        select &= a[index] if 0x34 >> index & 1 else ~a[index]
    term["select_veto"] = select & FULL
    term["named"] = {
        "mask_free_n": ~term["mask_free"] & FULL,
        "valid_write": term["valid"] & term["write"],
        "write": term["write"],
        "read_no_intercept": ~term["write"] & ~term["intercept_ready"] & FULL,
        "low_address_n": (a[0] | a[1] | a[6] | a[7]),
        "bits_4_5_n": ~(a[4] & a[5]) & FULL,
        "bits_2_3": a[2] | a[3],
        "bit_3_n": ~a[3] & FULL,
        "upper_zero": upper_zero & FULL,
        "reset_n": term["reset"],
        "scan_enable": ports["scan_en"],
        "wdata_0": term["wdata"][0],
        "wdata_1": term["wdata"][1],
        **{f"column_{bit}": term["column"][bit] for bit in range(5)},
    }
    return term


say("simulating the start netlist")
value = draw(args.seed, False)
start_terms = terms_of(value)
if start_terms["idle_inverted"]:
    say("the idle register holds the inverse of idle")
TERMS = start_terms["named"]
mask_free = start_terms["mask_free"]
select_veto = start_terms["select_veto"]
say(f"mask_free is 1 in {bin(mask_free).count('1')} of {WIDTH} words, select 0x34 in {bin(select_veto).count('1')}")
if bin(mask_free).count("1") < 32 or bin(select_veto).count("1") < 32:
    fail("the random words reach mask_free or the 0x34 select too rarely to tell nets apart")

# Nets of each term, with their loads
spare_nets = set()
for name in spares:
    if name in netlist.cells:
        spare_nets.update(netlist.cells[name][1].values())
candidates = collections.defaultdict(list)
by_value = collections.defaultdict(list)
for net, word in value.items():
    if net in (CONST0, CONST1) or net in spare_nets:
        continue
    by_value[word].append(net)
for term, word in TERMS.items():
    for net in by_value.get(word, []):
        candidates[term].append(net)
    if not candidates[term]:
        fail(f"no net of the start netlist carries {term}")


def position(path):
    if path not in place:
        fail(f"{path} is not placed")
    return place[path]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver_place(net):
    driver = netlist.driver[net]
    return position(driver[0]) if driver[0] != "port" else None


def is_start_net(net):
    driver = netlist.driver.get(net)
    return driver is not None and driver[0] != "port" and netlist.is_sequential(driver[0])


added_loads = collections.Counter()


# Take the net of a term nearest a point with a load to spare
def term_reach(term, near, loads=1, start_nets=True):
    best = None
    for net in candidates[term]:
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if not start_nets and is_start_net(net):
            continue
        fanout = len(netlist.loads.get(net, [])) + added_loads[net]
        if fanout + loads > FANOUT:
            continue
        where = driver_place(net)
        reach = float("inf") if where is None else distance(where, near)
        for path, _ in netlist.loads.get(net, []):
            if path in place:
                reach = min(reach, distance(place[path], near))
        if best is None or reach < best[0]:
            best = (reach, net)
    return best


def term_net(term, near, loads=1, start_nets=True, required=True):
    best = term_reach(term, near, loads, start_nets)
    if best is None:
        if not required:
            return None
        fail(f"no net of {term} has {loads} loads to spare under the fanout limit of {FANOUT}")
    added_loads[best[1]] += loads
    return best[1]


# Take a spare cell of a kind from the general or strong group nearest a point
used = {}
avoid = set()
if args.avoid and os.path.exists(args.avoid):
    with open(args.avoid) as handle:
        avoid = {line.split()[0] for line in handle if line.strip()}
    say(f"{len(avoid)} spare cells left out after earlier routing attempts: {' '.join(sorted(avoid))}")


def take(token, near, role, purpose):
    best = None
    for name, group in groups.items():
        if group["kind"] not in ("general", "strong"):
            continue
        free = [cell for cell in group["cells"].get(token, []) if cell not in used and cell not in avoid]
        if not free:
            continue
        reach = distance(group["centre"], near)
        if best is None or reach < best[0]:
            best = (reach, name, free[0])
    if best is None:
        fail(f"no free spare {token} in a general or strong group")
    used[best[2]] = {"group": best[1], "role": role, "purpose": purpose, "builds": "-"}
    return best[2]


# Take several spare cells from one group, the one that adds the least wire
# from the cells' sources to the group and on to where their result goes
def take_set(tokens, sources, sink, role, purposes, kinds=("general", "strong"), terms=()):
    best = None
    for name, group in groups.items():
        if group["kind"] not in kinds:
            continue
        free = {token: [cell for cell in group["cells"].get(token, []) if cell not in used and cell not in avoid]
                for token in set(tokens)}
        if any(len(free[token]) < tokens.count(token) for token in tokens):
            continue
        cost = sum(distance(source, group["centre"]) for source in sources) + distance(group["centre"], sink)
        for term in terms:
            found = term_reach(term, group["centre"], start_nets=False)
            cost += float("inf") if found is None else found[0]
        if best is None or cost < best[0]:
            best = (cost, name, free)
    if best is None:
        return None
    cost, name, free = best
    cells = []
    for token, purpose in zip(tokens, purposes):
        cell = free[token].pop(0)
        used[cell] = {"group": name, "role": role, "purpose": purpose, "builds": "-"}
        cells.append(cell)
    return cost, cells


def net_place(net, near):
    driver = netlist.driver.get(net)
    if driver and driver[0] != "port" and driver[0] in place:
        return place[driver[0]]
    return near


def centre(paths):
    points = [position(path) for path in paths]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# Anchors
csr_registers = [path for path in netlist.cells if path.startswith("u_csr.") and netlist.is_sequential(path)]
response = ["u_csr.resp_error$_DFF_PP0_", "u_csr.resp_rdata[0]$_DFF_PP0_", "u_csr.resp_rdata[1]$_DFF_PP0_"]
for path in response + ["u_finder.select_valid$_DFF_PP0_"]:
    if path not in netlist.cells:
        fail(f"no register {path} in the start netlist")
csr_point = centre(csr_registers)
response_point = centre(response)
columns = [f"u_finder.centre_column[{bit}]$_DFF_P_" for bit in range(5)]
column_point = centre(columns)
select_point = position("u_finder.select_valid$_DFF_PP0_")

# The register pair and its gate come from the general or strong group nearest u_csr
pair_group = min((distance(group["centre"], csr_point), name) for name, group in groups.items()
                 if group["kind"] in ("general", "strong") and len(group["cells"].get("sdfrbpq", [])) == 2
                 and not avoid & set(group["cells"]["sdfrbpq"] + group["cells"]["slgcp"]))[1]
group_point = groups[pair_group]["centre"]
flops = sorted(groups[pair_group]["cells"]["sdfrbpq"])
gate = groups[pair_group]["cells"]["slgcp"][0]
gclk = netlist.cells[gate][1]["GCLK"]
leaf = netlist.cells[gate][1]["CLK"]
for flop in flops:
    if netlist.cells[flop][1]["CLK"] != gclk:
        fail(f"{flop} is not clocked by its group's gate {gate}")
clocked = [path for path, _ in netlist.loads.get(gclk, [])]
if sorted(clocked) != flops:
    fail(f"the gate {gate} clocks {clocked}, not exactly the group's two flip-flops")
say(f"register pair from group {pair_group} at ({group_point[0]:.0f}, {group_point[1]:.0f}), "
    f"{distance(group_point, csr_point):.0f} um from u_csr's registers")

# Names of the new registers in the patched netlist
with open(args.patched) as handle:
    patched = handle.read()
register_names = []
for bit in range(2):
    match = re.search(r"\\(u_csr\.edge_veto\[" + str(bit) + r"\]\$\S+)", patched)
    if not match:
        fail(f"the patched netlist has no register u_csr.edge_veto[{bit}]")
    register_names.append(match.group(1))
match = re.search(r"\\(u_csr\.u_veto_clock_gate\.\S+)", patched)
if not match:
    fail("the patched netlist has no clock gate u_csr.u_veto_clock_gate")
gate_name = match.group(1)
for flop, name in zip(flops, register_names):
    used[flop] = {"group": pair_group, "role": "register", "purpose": f"EDGE_VETO bit {name.split('[')[1][0]}", "builds": name}
used[gate] = {"group": pair_group, "role": "clock_gate", "purpose": "EDGE_VETO's clock gate", "builds": gate_name}

# Connections: pin moves onto existing nets, by netlist net, or onto new nets
connect = {}
new_nets = []


def new_net(name):
    full = f"eco_veto_{name}"
    new_nets.append(full)
    return ("new", full)


def on(cell, **pins):
    for pin, target in pins.items():
        connect[(cell, pin)] = target


def existing(net):
    return ("old", net)


# Select of 0x34 from the decode of 0x30, near the response registers
# The group is the one nearest the decode nets that it taps and the response
# registers, and an inverter of the group drives the select to its loads.
DECODE = ["low_address_n", "bits_4_5_n", "bits_2_3", "bit_3_n", "upper_zero"]
found = take_set(["nor2", "nand2", "nand2", "or2", "inv_2"], [], response_point, "logic",
                 ["select: address bits 0, 1, 4 to 7 of 0x34", "select: bit 2 set and bit 3 clear", "select: upper bits clear",
                  "select of 0x34, inverted", "select of 0x34"], terms=DECODE)
if found is None:
    fail("no general or strong group holds the select's gates")
low_cell, bit2_cell, high_cell, select_n_cell, select_cell = found[1]
decode_point = position(select_cell)
low, bits45, bits23, bit3, upper = (term_net(term, decode_point, start_nets=False) for term in DECODE)
on(low_cell, A=existing(low), B=existing(bits45), Y=new_net("select_low"))
on(bit2_cell, A=existing(bits23), B=existing(bit3), Y=new_net("select_bit2_n"))
on(high_cell, A=("new", "eco_veto_select_low"), B=existing(upper), Y=new_net("select_high_n"))
on(select_n_cell, A=("new", "eco_veto_select_bit2_n"), B=("new", "eco_veto_select_high_n"), X=new_net("select_n"))
on(select_cell, A=("new", "eco_veto_select_n"), Y=new_net("select"))

# A copy of not mask_free for the new terms
# The net that carries it drives four loads from a drive-1 gate at the end of
# the slots' OR tree; two more long branches took its slew to 1.15 ns in a
# trial, so it gets one load, two spare inverters beside its driver, and
# the copy serves the error term and the gate enable.
mask_free_n = term_net("mask_free_n", response_point, start_nets=False)
found = take_set(["inv_2", "inv_2"], [net_place(mask_free_n, response_point)], net_place(mask_free_n, response_point), "buffer",
                 ["not mask_free, inverted", "not mask_free, copy"])
if found is None:
    fail("no group holds two inverters to copy not mask_free")
on(found[1][0], A=existing(mask_free_n), Y=new_net("mask_free"))
on(found[1][1], A=("new", "eco_veto_mask_free"), Y=new_net("mask_free_n"))
copy_point = position(found[1][1])

# Gate enable: a taken write to 0x34, or the reset, beside the word's gate
found = take_set(["nand2", "o21ai"], [decode_point, copy_point], position(gate), "logic",
                 ["gate enable: write to 0x34", "gate enable: taken write or reset"], terms=["valid_write", "reset_n"])
if found is None:
    fail("no general or strong group holds the gate enable's gates")
write_cell, enable_cell = found[1]
valid_write = term_net("valid_write", position(write_cell), start_nets=False)
reset_gate = term_net("reset_n", position(write_cell), start_nets=False)
on(write_cell, A=("new", "eco_veto_select"), B=existing(valid_write), Y=new_net("write_n"))
on(enable_cell, A1=("new", "eco_veto_write_n"), A2=("new", "eco_veto_mask_free_n"), B1=existing(reset_gate), Y=new_net("enable"))

# Error response: a write to 0x34 is refused unless mask_free, a read is taken
# The error register's data is "not intercept_ready, and request_error",
# the NOR of an intercept_ready net and the inverted request error. The ECO
# ORs "0x34 taken" into the intercept_ready input of that NOR, whose path has
# slack to spare, and leaves the request error's path, the register's
# critical one, as it is. Where the data is driven otherwise, an AND on the
# register's data takes the term instead.
error_register = "u_csr.resp_error$_DFF_PP0_"
error_d = netlist.cells[error_register][1]["D"]
error_driver = netlist.driver[error_d][0]
ready_pin = None
if re.match(r"sg13g2_nor2_\d+$", netlist.cells[error_driver][0]):
    for pin, net in netlist.inputs(error_driver):
        if value.get(net) == start_terms["intercept_ready"]:
            ready_pin = (pin, net)
if ready_pin:
    driver_point = position(error_driver)
    found = take_set(["nand2", "and2", "or2"], [copy_point, decode_point], driver_point, "logic",
                     ["error: read or mask_free", "error: 0x34 taken", "error: intercept answer or 0x34 taken"], terms=["write"])
    if found is None:
        fail("no general or strong group holds the error term's gates")
    taken_cell, taken_select_cell, hold_cell = found[1]
    write_net = term_net("write", position(taken_cell), start_nets=False)
    added_loads[ready_pin[1]] += 1
    on(taken_cell, A=existing(write_net), B=("new", "eco_veto_mask_free_n"), Y=new_net("taken"))
    on(taken_select_cell, A=("new", "eco_veto_select"), B=("new", "eco_veto_taken"), X=new_net("select_taken"))
    on(hold_cell, A=existing(ready_pin[1]), B=("new", "eco_veto_select_taken"), X=new_net("error_clear"))
    on(error_driver, **{ready_pin[0]: ("new", "eco_veto_error_clear")})
    say(f"error term on input {ready_pin[0]} of {error_driver}, the NOR that drives resp_error's data")
else:
    found = take_set(["nand2", "nand2", "and2"], [net_place(error_d, decode_point), copy_point], position(error_register), "logic",
                     ["error: read or mask_free", "error: 0x34 taken", "error response term"], terms=["write"])
    if found is None:
        fail("no general or strong group holds the error term's gates")
    taken_cell, clear_cell, error_cell = found[1]
    write_net = term_net("write", position(taken_cell), start_nets=False)
    on(taken_cell, A=existing(write_net), B=("new", "eco_veto_mask_free_n"), Y=new_net("taken"))
    on(clear_cell, A=("new", "eco_veto_select"), B=("new", "eco_veto_taken"), Y=new_net("error_clear_n"))
    on(error_cell, A=existing(error_d), B=("new", "eco_veto_error_clear_n"), X=new_net("resp_error_d"))
    on(error_register, D=("new", "eco_veto_resp_error_d"))
    say("error term on resp_error's data")

# Read data: the two bits on a read of 0x34 that is no intercept answer
# Each bit's AND-OR-invert and inverter come from the group that adds the
# least wire to its data path. The register group stays whole for a later
# 16-bit register, so it lends no gate here.
registers = [f"u_csr.resp_rdata[{bit}]$_DFF_PP0_" for bit in range(2)]
read_term = term_net("read_no_intercept", centre(registers), start_nets=False)
found = take_set(["and2"], [decode_point, net_place(read_term, decode_point)], centre(registers), "logic", ["read data: read of 0x34"])
if found is None:
    fail("no general or strong group holds the read term's gate")
read_cell = found[1][0]
on(read_cell, A=("new", "eco_veto_select"), B=existing(read_term), X=new_net("read"))
for bit, register in enumerate(registers):
    old = netlist.cells[register][1]["D"]
    found = take_set(["a21oi", "inv_2"], [net_place(old, position(register))], position(register), "logic",
                     [f"read data bit {bit}", f"read data bit {bit}, polarity"])
    if found is None:
        fail(f"no general or strong group holds the gates of read data bit {bit}")
    nor_cell, inv_cell = found[1]
    on(nor_cell, A1=("new", "eco_veto_read"), A2=("new", f"eco_veto_q{bit}"), B1=existing(old), Y=new_net(f"rdata{bit}_n"))
    on(inv_cell, A=("new", f"eco_veto_rdata{bit}_n"), Y=new_net(f"rdata{bit}_d"))
    on(register, D=("new", f"eco_veto_rdata{bit}_d"))

# Clock gate enable: a taken write to 0x34, or the reset
test_enable = term_net("scan_enable", group_point, loads=3, start_nets=False)
on(gate, GATE=("new", "eco_veto_enable"), SCE=existing(test_enable))

# The two flip-flops: data through delay cells for hold, reset, scan enable
reset_flops = term_net("reset_n", group_point, loads=2, start_nets=False)
for bit, flop in enumerate(flops):
    data = term_net(f"wdata_{bit}", group_point)
    cell = take("dlygate4sd3", group_point, "delay", f"hold of EDGE_VETO bit {bit}")
    on(cell, A=existing(data), X=new_net(f"d{bit}"))
    on(flop, D=("new", f"eco_veto_d{bit}"), RESET_B=existing(reset_flops), SCE=existing(test_enable), Q=new_net(f"q{bit}"))

# Buffers drive the bits to the peak finder
bit_buffers = []
for bit in range(2):
    cell = take("buf_4", group_point, "buffer", f"drives EDGE_VETO bit {bit} to the peak finder")
    on(cell, A=("new", f"eco_veto_q{bit}"), X=new_net(f"bit{bit}"))
    bit_buffers.append(cell)

# Column decode and the veto term in the peak finder
# A column bit whose nets have no two loads to spare is copied through two spare inverters
column_nets = []
for bit in range(5):
    net = term_net(f"column_{bit}", column_point, loads=2 if bit < 4 else 1, required=False)
    if net is None:
        net = term_net(f"column_{bit}", column_point)
        found = take_set(["inv_2", "inv_2"], [net_place(net, column_point)], column_point, "buffer",
                         [f"columns: bit {bit}, inverted", f"columns: bit {bit}, copy"])
        if found is None:
            fail(f"no group holds two inverters to copy column bit {bit}")
        first, second = found[1]
        on(first, A=existing(net), Y=new_net(f"column{bit}_n"))
        on(second, A=("new", f"eco_veto_column{bit}_n"), Y=new_net(f"column{bit}"))
        net = ("new", f"eco_veto_column{bit}")
    column_nets.append(net)


def column_net(bit):
    net = column_nets[bit]
    return net if isinstance(net, tuple) else existing(net)


# The decode takes one group at the column register; the veto term a second
# one there, whose buffer drives the result to select_valid's register
found = take_set(["nor2", "nor2", "and2", "nand2", "nand2"], [net_place(column_nets[bit], column_point) if not isinstance(column_nets[bit], tuple)
                                                             else column_point for bit in range(4)], column_point, "logic",
                 ["columns: bits 0 and 1 clear", "columns: bits 2 and 3 clear", "columns: bits 0 to 3 clear",
                  "columns: bits 0 and 1 set", "columns: bits 2 and 3 set"])
if found is None:
    fail("no general or strong group holds the column decode's gates")
zero01, zero23, zero, ones01, ones23 = found[1]
on(zero01, A=column_net(0), B=column_net(1), Y=new_net("zero01"))
on(zero23, A=column_net(2), B=column_net(3), Y=new_net("zero23"))
on(zero, A=("new", "eco_veto_zero01"), B=("new", "eco_veto_zero23"), X=new_net("zero"))
on(ones01, A=column_net(0), B=column_net(1), Y=new_net("ones01_n"))
on(ones23, A=column_net(2), B=column_net(3), Y=new_net("ones23_n"))
decode_group = position(zero)
found = take_set(["nor2", "nand2", "nand2", "mux2", "buf_4"], [decode_group, decode_group], select_point, "logic",
                 ["columns: bits 0 to 3 set", "veto of column 0", "veto of column 31", "veto term by column bit 4",
                  "drives the veto term to select_valid"])
if found is None:
    fail("no general or strong group holds the veto term's gates")
ones, first, last, keep, drive = found[1]
used[drive]["role"] = "buffer"
on(ones, A=("new", "eco_veto_ones01_n"), B=("new", "eco_veto_ones23_n"), Y=new_net("ones"))
on(first, A=("new", "eco_veto_zero"), B=("new", "eco_veto_bit0"), Y=new_net("first_n"))
on(last, A=("new", "eco_veto_ones"), B=("new", "eco_veto_bit1"), Y=new_net("last_n"))
on(keep, A0=("new", "eco_veto_first_n"), A1=("new", "eco_veto_last_n"), S=column_net(4), X=new_net("keep_near"))
on(drive, A=("new", "eco_veto_keep_near"), X=new_net("keep"))

# A veto bit is buffered again every 1,100 um on its way, from the group
# nearest each step, so that its far end keeps the data slew
LEG = 1100.0
for bit, load in enumerate((first, last)):
    source = position(bit_buffers[bit])
    target = position(load)
    steps = int(distance(source, target) // LEG)
    net = f"eco_veto_bit{bit}"
    for step in range(1, steps + 1):
        fraction = step / (steps + 1)
        point = (source[0] + (target[0] - source[0]) * fraction, source[1] + (target[1] - source[1]) * fraction)
        best = None
        for name, group in groups.items():
            if group["kind"] not in ("general", "strong"):
                continue
            for token in ("buf_8", "buf_4"):
                free = [cell for cell in group["cells"].get(token, []) if cell not in used and cell not in avoid]
                if free:
                    reach = distance(point, group["centre"])
                    if best is None or reach < best[0]:
                        best = (reach, name, free[0])
                    break
        if best is None:
            fail(f"no spare buffer is left for veto bit {bit}")
        reach, name, cell = best
        used[cell] = {"group": name, "role": "buffer", "purpose": f"drives EDGE_VETO bit {bit} on, step {step}", "builds": "-"}
        on(cell, A=("new", net), X=new_net(f"bit{bit}_step{step}"))
        net = f"eco_veto_bit{bit}_step{step}"
    on(load, B=("new", net))
select_d = netlist.cells["u_finder.select_valid$_DFF_PP0_"][1]["D"]
cell = take("and2", select_point, "logic", "veto on select_valid's next value")
on(cell, A=existing(select_d), B=("new", "eco_veto_keep"), X=new_net("select_valid_d"))
on("u_finder.select_valid$_DFF_PP0_", D=("new", "eco_veto_select_valid_d"))

# Scan: splice the pair into a clk chain beside it
# The pair's spare gate hangs on a free leaf, so the pair is clocked one gate
# delay after that leaf's registers. The predecessor is the register file's
# chain flip-flop within reach that is clocked latest at the fast corner, a
# settings or counter register whose output has slack to spare, and a spare
# delay cell takes the pair's scan data from it, so that hold is met where
# the pair is clocked later. The arrivals come from the start level's
# extraction with the spare gates opened. The successor takes the pair's last
# bit; only one whose scan data sits on the predecessor's Q net is taken, so
# that no hold buffer is left without a load.
order_file = os.path.join(os.path.dirname(args.chains), "scan_chains_order.txt")
chains = collections.defaultdict(list)
with open(order_file) as handle:
    handle.readline()
    for line in handle:
        chain, index, flop = line.rstrip("\n").split("\t")
        chains[chain].append(flop)
summary = []
with open(args.chains) as handle:
    header = handle.readline()
    for line in handle:
        summary.append(line.rstrip("\n").split("\t"))
clock_of_chain = {row[0]: row[1] for row in summary}
arrivals = {}
for corner, path in (("slow", args.arrivals_slow), ("fast", args.arrivals_fast)):
    table = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            register, arrival = line.split()
            table[register.replace("\\", "")] = float(arrival)
    if any(flop not in table for flop in flops):
        fail(f"the {corner} arrivals hold no arrival for the pair {flops}")
    arrivals[corner] = table
pair_arrival = {corner: max(table[flop] for flop in flops) for corner, table in arrivals.items()}
say(f"the pair is clocked at {pair_arrival['slow']:.3f} ns slow and {pair_arrival['fast']:.3f} ns fast")
choices = []
for chain, flops_in_chain in chains.items():
    if clock_of_chain.get(chain) != "clk":
        continue
    for index, flop in enumerate(flops_in_chain[:-1]):
        if not flop.startswith("u_csr.") or any(flop not in table for table in arrivals.values()) \
                or distance(position(flop), group_point) > REACH:
            continue
        successor = flops_in_chain[index + 1]
        q = netlist.cells[flop][1]["Q"]
        if netlist.cells[successor][1].get("SCD") != q:
            continue
        if len(netlist.loads.get(q, [])) + 1 > FANOUT:
            continue
        choices.append((-arrivals["fast"][flop], distance(position(flop), group_point), chain, index, flop, successor))
if not choices:
    fail(f"no clk chain flip-flop within {REACH:.0f} um of the pair has room for the splice")
choices.sort()
_, reach_um, chain, index, predecessor, successor = choices[0]
say(f"splice into chain {chain} after {predecessor} (position {index}, {reach_um:.0f} um from the pair, clocked at "
    f"{arrivals['slow'][predecessor]:.3f} / {arrivals['fast'][predecessor]:.3f} ns), before {successor}")
predecessor_q = netlist.cells[predecessor][1]["Q"]
added_loads[predecessor_q] += 1
cell = take("dlygate4sd3", group_point, "delay", "hold of the pair's scan data")
on(cell, A=existing(predecessor_q), X=new_net("scan_in"))
on(flops[0], SCD=("new", "eco_veto_scan_in"))
on(flops[1], SCD=("new", "eco_veto_q0"))
on(successor, SCD=("new", "eco_veto_q1"))
chains[chain][index + 1:index + 1] = flops

# Check the fanout of every net that gains loads
for net, loads in added_loads.items():
    total = len(netlist.loads.get(net, [])) + loads
    if total > FANOUT:
        fail(f"net {net} would drive {total} loads")

# Check the mapped logic on two sets of words
# The ECO's nets are evaluated in a copy of the netlist with the pins moved,
# and each changed register input is compared with the patched RTL's term,
# on the words that chose the nets and on words drawn apart from them.
cells = {path: (cell, dict(pins)) for path, (cell, pins) in netlist.cells.items()}
for (path, pin), (kind, net) in connect.items():
    cells[path][1][pin] = net
checked = 0
for seed, uniform in ((args.seed, False), (args.seed + 1, True)):
    start_value = value if seed == args.seed else draw(seed, uniform)
    term = terms_of(start_value, start_terms["idle_inverted"])
    check = {net: word for net, word in start_value.items() if not netlist.driver.get(net) or netlist.driver[net][0] == "port"
             or netlist.is_sequential(netlist.driver[net][0]) or netlist.cells[netlist.driver[net][0]][0].startswith("RM_IHPSG13")}
    check[CONST0] = 0
    check[CONST1] = FULL
    veto = [random.getrandbits(WIDTH), random.getrandbits(WIDTH)]
    check["eco_veto_q0"], check["eco_veto_q1"] = veto
    evaluate(cells, check)
    select = term["select_veto"]
    ready = term["intercept_ready"]
    column = term["column"]
    refused = term["write"] & ~term["mask_free"] & FULL
    error_old = start_value[netlist.cells["u_csr.resp_error$_DFF_PP0_"][1]["D"]]
    expect = {
        ("u_csr.resp_error$_DFF_PP0_", "D"): (error_old & ~select) | (select & ~ready & refused),
        ("u_finder.select_valid$_DFF_PP0_", "D"): start_value[select_d] & ~((veto[0] & ~column[0] & ~column[1] & ~column[2] & ~column[3] & ~column[4])
                                                                         | (veto[1] & column[0] & column[1] & column[2] & column[3] & column[4])),
        (gate, "GATE"): (term["valid"] & term["write"] & select & term["mask_free"]) | ~term["reset"],
        (flops[0], "D"): term["wdata"][0],
        (flops[1], "D"): term["wdata"][1],
        (flops[0], "RESET_B"): term["reset"],
        (flops[1], "RESET_B"): term["reset"],
        (flops[0], "SCE"): term["scan_en"],
        (flops[1], "SCE"): term["scan_en"],
        (gate, "SCE"): term["scan_en"],
    }
    for bit in range(2):
        old = start_value[netlist.cells[f"u_csr.resp_rdata[{bit}]$_DFF_PP0_"][1]["D"]]
        expect[(f"u_csr.resp_rdata[{bit}]$_DFF_PP0_", "D")] = (old & (ready | ~select)) | (select & ~ready & ~term["write"] & veto[bit])
    for (path, pin), word in expect.items():
        if check[cells[path][1][pin]] != word & FULL:
            fail(f"{path} {pin} does not carry the patched RTL's term on the {'independent' if uniform else 'first'} words")
        checked += 1
say(f"{checked // 2} changed register and gate inputs carry the patched RTL's terms on two sets of {WIDTH} random words")

# Write the ECO's lists
def resolve(target):
    kind, net = target
    return def_net(net) if kind == "old" else net


os.makedirs(args.out, exist_ok=True)
moves = []
changed = {}
for (path, pin), target in sorted(connect.items()):
    net = resolve(target)
    old = pin_net.get((path, pin))
    if old == net:
        continue
    moves.append((path, pin, old or "-", net))
    changed[net] = "new" if target[0] == "new" else "cut"
    if old:
        changed.setdefault(old, "cut")

with open(os.path.join(args.out, "plan.tsv"), "w") as handle:
    handle.write("instance\tpin\tfrom\tto\n")
    for row in moves:
        handle.write("\t".join(row) + "\n")

with open(os.path.join(args.out, "nets_changed.tsv"), "w") as handle:
    handle.write("net\tkind\tclock\n")
    for net in sorted(changed):
        handle.write(f"{net}\t{changed[net]}\t{'yes' if net in clock_nets else 'no'}\n")

# Pins of each used spare after the ECO, and its reach to the cells it meets
after = collections.defaultdict(dict)
for (path, pin), net in pin_net.items():
    if path in used:
        after[path][pin] = net
for path, pin, old, net in moves:
    if path in used:
        after[path][pin] = net
members = collections.defaultdict(set)
for (path, pin), net in pin_net.items():
    members[net].add(path)
for path, pin, old, net in moves:
    if old != "-":
        members[old].discard(path)
    members[net].add(path)


def reach(path):
    # Farthest load on the spare's output; on each input, the nearest other cell of that net
    here = position(path)
    far = 0.0
    cell = netlist.cells[path][0]
    for pin, net in after[path].items():
        if re.match(r"spare_\w+_(lo|hi)_\d+$", net):
            continue
        others = [distance(here, place[other]) for other in members[net] if other != path and other in place]
        if not others:
            continue
        far = max(far, max(others) if netlist.pins[cell].get(pin) == "OUTPUT" else min(others))
    return far


with open(os.path.join(args.out, "spares_used.tsv"), "w") as handle:
    handle.write("cell\tgroup\tmaster\trole\tbuilds\tx\ty\tpins\n")
    for path in sorted(used, key=lambda name: (used[name]["group"].rstrip("0123456789"), int("0" + used[name]["group"].lstrip("abcdefghijklmnopqrstuvwxyz")), name)):
        row = spares[path]
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(after[path].items()))
        handle.write(f"{path}\t{used[path]['group']}\t{row['master']}\t{used[path]['role']}\t{used[path]['builds']}\t{row['x']}\t{row['y']}\t{pins}\n")

with open(os.path.join(args.out, "clock_arrivals.tsv"), "w") as handle:
    handle.write("cell\treason\n")
    handle.write(f"{gate}\tits enable and test enable leave their ties, so it passes the clock of leaf {leaf}\n")
    for flop in flops:
        handle.write(f"{flop}\tclocked by {gate}, now enabled\n")

with open(os.path.join(args.out, "mapping.tsv"), "w") as handle:
    handle.write("cell\tgroup\tmaster\trole\tpurpose\treach_um\n")
    for path in sorted(used):
        row = spares[path]
        handle.write(f"{path}\t{used[path]['group']}\t{row['master']}\t{used[path]['role']}\t{used[path]['purpose']}\t{reach(path):.0f}\n")

with open(os.path.join(args.out, "scan_chains_order.txt"), "w") as handle:
    handle.write("chain\tposition\tflip-flop\n")
    for name in sorted(chains, key=int):
        for position_in_chain, flop in enumerate(chains[name]):
            handle.write(f"{name}\t{position_in_chain}\t{flop}\n")
with open(os.path.join(args.out, "scan_chains.txt"), "w") as handle:
    handle.write(header)
    for row in summary:
        if row[0] == chain:
            row = [row[0], row[1], str(int(row[2]) + 2)] + row[3:]
        handle.write("\t".join(row) + "\n")

# Endpoints that the ECO touches, for the timing before and after
endpoints = ["u_csr.resp_rdata[0]$_DFF_PP0_/D", "u_csr.resp_rdata[1]$_DFF_PP0_/D", "u_csr.resp_error$_DFF_PP0_/D",
             "u_finder.select_valid$_DFF_PP0_/D", f"{gate}/GATE"]
endpoints += [f"{flop}/{pin}" for flop in flops for pin in ("D", "SCD", "RESET_B")] + [f"{successor}/SCD"]
with open(os.path.join(args.out, "endpoints.txt"), "w") as handle:
    handle.write(" ".join(endpoints) + "\n")

new = sum(1 for kind in changed.values() if kind == "new")
say(f"{len(used)} spares used in {len(set(item['group'] for item in used.values()))} groups, {len(moves)} pins moved")
say(f"{len(changed)} nets change: {new} new, {len(changed) - new} existing ({sum(1 for net in changed if net in clock_nets)} clock nets)")
say(f"farthest reach of a used spare {max(reach(path) for path in used):.0f} um")
say("PASS")
