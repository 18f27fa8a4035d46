# Used spare cells of an ECO

import os
import re

COLUMNS = ["cell", "group", "master", "role", "builds", "x", "y", "pins"]
ROLES = ("register", "clock_gate", "logic", "buffer", "delay")
MAPPED = ("register", "clock_gate")


class UsedListError(Exception):
    pass


# Read the ECO's list of used spares
# A pin left open may read PIN=- or PIN= in the list. It is kept as an
# empty net, as the readers of DEF and Verilog give an open pin.
def read(path):
    if not os.path.exists(path):
        raise UsedListError(f"missing list of used spares {path}")
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise UsedListError(f"{path} does not start with the header '{' '.join(COLUMNS)}' (tab-separated)")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise UsedListError(f"line {number} of {path} has {len(fields)} fields, not '{' '.join(COLUMNS)}': {line.strip()[:120]}")
        cell, group, master, role, builds, x, y, pin_text = fields
        if not re.fullmatch(rf"spare_{re.escape(group)}_\w+_\d+", cell):
            raise UsedListError(f"line {number} of {path}: {cell} is not a spare of group {group}")
        if role not in ROLES:
            raise UsedListError(f"line {number} of {path}: role {role} of {cell} is none of {', '.join(ROLES)}")
        if (role in MAPPED) == (builds in ("", "-")):
            wanted = "the RTL cell that it builds" if role in MAPPED else "-"
            raise UsedListError(f"line {number} of {path}: {cell} is a {role}, so its builds column must be {wanted}, not '{builds}'")
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise UsedListError(f"line {number} of {path}: the place of {cell} is not a number: {fields[5]} {fields[6]}")
        pins = {}
        for word in pin_text.split():
            pin, equals, net = word.partition("=")
            if not equals or not re.fullmatch(r"\w+", pin):
                raise UsedListError(f"line {number} of {path}: '{word}' of {cell} is not PIN=NET")
            if pin in pins:
                raise UsedListError(f"line {number} of {path}: pin {pin} of {cell} is listed twice")
            pins[pin] = "" if net == "-" else net
        if not pins:
            raise UsedListError(f"line {number} of {path}: {cell} lists no pins")
        if cell in used:
            raise UsedListError(f"line {number} of {path}: {cell} is listed twice")
        used[cell] = {"cell": cell, "group": group, "master": master, "role": role, "builds": builds, "x": x, "y": y, "pins": pins}
    return used


# Find the spares that drive the design
# A spare is used where an output reaches a port, a cell that is no spare
# or a used spare. The rest drive nothing, or unused spares only. Loads map
# each spare to the cells on its outputs' nets, None for a port.
def used_by_connection(loads):
    used = set()
    changed = True
    while changed:
        changed = False
        for cell, reached in loads.items():
            if cell in used:
                continue
            if any(load is None or load not in loads or load in used for load in reached):
                used.add(cell)
                changed = True
    return used
