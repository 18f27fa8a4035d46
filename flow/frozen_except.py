#!/usr/bin/env python3
# Frozen exceptions of an ECO level

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
import used_spares as us

TAG = "frozen_except"
# What the cells of each role do in the edge-column veto: noun, verb, object
PURPOSES = {"logic": ("gate", "build", "the select, read-data, error and veto terms"), "buffer": ("buffer", "drive", "the veto bits or copy terms whose nets have no load to spare"),
            "delay": ("delay cell", "mend", "hold")}

parser = argparse.ArgumentParser(description="Generate the [frozen] exceptions of an ECO level from its list of used spares and "
                                             "its new clock arrivals, or check the configuration's against them.")
parser.add_argument("used", help="the ECO's list of used spares (spares_used.tsv)")
parser.add_argument("arrivals", help="the ECO's list of cells that gain a clock arrival (clock_arrivals.tsv)")
parser.add_argument("config", help="sign-off configuration of the ECO level")
parser.add_argument("--plan", help="the ECO's plan of moved pins (plan.tsv), for the design cells whose inputs move")
parser.add_argument("--write", action="store_true", help="rewrite the except and reason lines of the configuration")
args = parser.parse_args()


def log(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    log(text)
    log("FAIL")
    sys.exit(1)


def names(cells):
    cells = list(cells)
    return cells[0] if len(cells) == 1 else ", ".join(cells[:-1]) + " and " + cells[-1]


# Name cells after their noun, with the verb in agreement
def subject(noun, cells, verb):
    if len(cells) == 1:
        return f"the {noun} {cells[0]} {verb}s"
    return f"the {noun}s {names(cells)} {verb}"


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# Read the used spares and the new clock arrivals
try:
    used = us.read(args.used)
except us.UsedListError as error:
    fail(f"cannot run: {error}")
if not used:
    fail(f"cannot run: {args.used} lists no used spare")
arrivals = {}
try:
    with open(args.arrivals) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip() and not line.startswith("#")]
except OSError as error:
    fail(f"cannot run: {error}")
if not lines or lines[0].split("\t") != ["cell", "reason"]:
    fail(f"cannot run: {args.arrivals} does not start with the header 'cell reason' (tab-separated)")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 2 or not fields[0] or not fields[1].strip():
        fail(f"cannot run: line {number} of {args.arrivals} is not 'cell reason': {line.strip()}")
    arrivals[fields[0]] = fields[1].strip()
# Design cells whose inputs the plan moves onto the ECO's terms
moved = {}
if args.plan:
    try:
        with open(args.plan) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "pin"]:
                fail(f"cannot run: {args.plan} does not start with the header 'instance pin ...'")
            for line in handle:
                instance, pin = line.rstrip("\n").split("\t")[:2]
                if not instance.startswith("spare_"):
                    moved.setdefault(instance, []).append(pin)
    except OSError as error:
        fail(f"cannot run: {error}")
by_role = {role: sorted(cell for cell, entry in used.items() if entry["role"] == role) for role in us.ROLES}
log(f"{len(used)} used spares (" + ", ".join(f"{len(cells)} {role}" for role, cells in by_role.items() if cells)
    + f"), {len(arrivals)} cells that gain a clock arrival")

# Name every changed cell once
excepted = sorted(used) + sorted(cell for cell in arrivals if cell not in used) + sorted(cell for cell in moved if cell not in used)

# Say what each role is
# A register takes its RTL name without the bit and the synthesis suffix,
# so u_csr.edge_veto[0]$_DFF_PP0_ reads EDGE_VETO.
clauses = []
registers = sorted({re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+_$", "", used[cell]["builds"])).split(".")[-1].upper()
                    for cell in by_role["register"]})
flops = by_role["register"]
if flops:
    owner = f"{registers[0]}'s" if len(registers) == 1 else f"the {names(registers)} registers'"
    clause = f"{names(flops)} become {owner} flip-flops" if len(flops) > 1 else f"{flops[0]} becomes {owner} flip-flop"
    if by_role["clock_gate"]:
        clause += f" and {names(by_role['clock_gate'])} {'their' if len(flops) > 1 else 'its'} clock gate"
    clauses.append(clause)
elif by_role["clock_gate"]:
    clauses.append(f"{names(by_role['clock_gate'])} build {names(used[cell]['builds'] for cell in by_role['clock_gate'])}")
for role, (noun, verb, thing) in PURPOSES.items():
    if by_role[role]:
        clauses.append(f"{subject(noun, by_role[role], verb)} {thing}")
for reason in sorted(set(arrivals.values())):
    cells = sorted(cell for cell, cell_reason in arrivals.items() if cell_reason == reason)
    clauses.append(f"{names(cells)} {'gains' if len(cells) == 1 else 'gain'} a clock arrival ({reason})")
if moved:
    cells = sorted(moved)
    clauses.append(f"{names(cells)} {'takes' if len(cells) == 1 else 'take'} the ECO's terms on a moved input "
                   f"({', '.join(f'{cell} {pin}' for cell in cells for pin in sorted(moved[cell]))})")
reason = "; ".join(clauses)
wanted = {"except": "except = [" + ", ".join(toml_string(cell) for cell in excepted) + "]", "reason": "reason = " + toml_string(reason)}

# Read the configuration's [frozen] table
try:
    with open(args.config) as handle:
        text = handle.read()
    present = tomllib.loads(text).get("frozen")
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot run: {error}")
if present is None:
    fail(f"cannot run: no [frozen] table in {args.config}")
table = re.search(r"^\[frozen\][ \t]*\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
spans = {}
for key in wanted:
    value = r"\[(?:\s*\"(?:[^\"\\]|\\.)*\"\s*,?)*\s*\]" if key == "except" else r"\"(?:[^\"\\]|\\.)*\""
    found = list(re.finditer(rf"^{key}[ \t]*=[ \t]*{value}[ \t]*$", table.group(1), re.M | re.S))
    if len(found) != 1:
        fail(f"cannot run: the [frozen] table of {args.config} has no single {key} line to write")
    spans[key] = (table.start(1) + found[0].start(), table.start(1) + found[0].end())

# Compare, or write the two lines
if present.get("except") == excepted and present.get("reason") == reason:
    log(f"PASS ({args.config} excepts the {len(excepted)} cells of {os.path.basename(args.used)} and {os.path.basename(args.arrivals)})")
    sys.exit(0)
if args.write:
    for key in sorted(spans, key=lambda key: spans[key][0], reverse=True):
        start, end = spans[key]
        text = text[:start] + wanted[key] + text[end:]
    with open(args.config, "w") as handle:
        handle.write(text)
    log(f"wrote the except list of {len(excepted)} cells and its reason into {args.config}")
    log("PASS")
    sys.exit(0)
listed = present.get("except") or []
missing = [cell for cell in excepted if cell not in listed]
extra = [cell for cell in listed if cell not in excepted]
if missing:
    log(f"{len(missing)} cells are missing from the except list, such as {', '.join(missing[:3])}")
if extra:
    log(f"{len(extra)} cells of the except list are no changed cell, such as {', '.join(extra[:3])}")
if not missing and not extra and present.get("except") != excepted:
    log("the except list holds the cells in another order")
if present.get("reason") != reason:
    log("the reason differs from the one the lists give")
for key in ("except", "reason"):
    log(f"expected: {wanted[key]}")
fail(f"{args.config} does not hold the exceptions of {args.used}; run flow/frozen_except.py with --write and commit the configuration")
