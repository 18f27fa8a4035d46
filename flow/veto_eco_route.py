#!/usr/bin/env python3
# Edge-veto ECO: rewired DEF, routing scratch and splice

import argparse
import re
import sys

TAG = "veto_eco_route"
REACH = 20.0

parser = argparse.ArgumentParser(description="Rewire the start DEF by the ECO's plan, write a scratch DEF in which every other "
                                             "net is a fixed special net, and splice the routed nets back.")
sub = parser.add_subparsers(dest="step", required=True)
patch = sub.add_parser("patch", help="move the planned pins and unroute the changed nets")
patch.add_argument("start_def")
patch.add_argument("plan")
patch.add_argument("changed")
patch.add_argument("out_def")
scratch = sub.add_parser("scratch", help="turn every unchanged net into a fixed special net")
scratch.add_argument("patched_def")
scratch.add_argument("changed")
scratch.add_argument("tech_lef")
scratch.add_argument("out_def")
splice = sub.add_parser("splice", help="put the routed nets' wires into the rewired DEF")
splice.add_argument("patched_def")
splice.add_argument("routed_def")
splice.add_argument("changed")
splice.add_argument("out_def")
avoid = sub.add_parser("avoid", help="name the used spares at the router's violations, for the next attempt")
avoid.add_argument("drc")
avoid.add_argument("used")
avoid.add_argument("avoid_list")
args = parser.parse_args()


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


# Split a DEF into the text before NETS, the net statements and the text after
def read_nets(path, section="NETS"):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^{section} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {section}\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no {section} section")
    body = text[start.end():end.start()]
    statements = re.findall(r"\s*- .*?;\s*\n", body, re.S)
    if len(statements) != int(start.group(1)):
        fail(f"{path}: {section} says {start.group(1)} nets, {len(statements)} read")
    nets = {}
    order = []
    for statement in statements:
        name = bare(statement.split()[1])
        nets[name] = statement
        order.append(name)
    return text[:start.start()], order, nets, text[end.end():]


def write_def(path, head, order, nets, tail, section="NETS"):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"{section} {len(order)} ;\n")
        for name in order:
            handle.write(nets[name])
        handle.write(f"END {section}\n")
        handle.write(tail)


def read_table(path):
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(columns, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


# Connections and wiring of a net statement
def split_statement(statement):
    wiring = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if wiring:
        return statement[:wiring.start()], statement[wiring.start():]
    return statement.rstrip().rstrip(";"), ""


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if args.step == "patch":
    head, order, nets, tail = read_nets(args.start_def)
    plan = read_table(args.plan)
    changed = {row["net"]: row["kind"] for row in read_table(args.changed)}
    connections = {}
    for name in changed:
        if name in nets:
            header, _ = split_statement(nets[name])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+", 1)[0])
            rest = "+" + header.split("+", 1)[1] if "+" in header else "+ USE SIGNAL"
            connections[name] = ([(bare(instance), pin) for instance, pin in pins], rest.strip())
        elif changed[name] == "new":
            connections[name] = ([], "+ USE SIGNAL")
            order.append(name)
        else:
            fail(f"changed net {name} is not in {args.start_def}")
    for row in plan:
        pin = (row["instance"], row["pin"])
        if row["from"] != "-":
            if pin not in connections[row["from"]][0]:
                fail(f"{row['instance']} {row['pin']} is not on net {row['from']}")
            connections[row["from"]][0].remove(pin)
        connections[row["to"]][0].append(pin)
    for name, (pins, rest) in connections.items():
        if not pins:
            fail(f"net {name} would keep no pin")
        words = " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins)
        nets[name] = f"    - {escape(name)} {words} {rest} ;\n"
    write_def(args.out_def, head, order, nets, tail)
    say(f"{len(plan)} pins moved, {len(connections)} nets rewired and left unrouted, {args.out_def} written")

elif args.step == "scratch":
    # Default and rule widths of the routing layers
    widths = {}
    with open(args.tech_lef) as handle:
        layer = None
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = int(round(float(words[1]) * 1000))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    head, order, nets, tail = read_nets(args.patched_def)
    rules = {}
    for rule, body in re.findall(r"^\s*- (\S+)\n(.*?)^\s*;", head, re.S | re.M):
        rules[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    changed = {row["net"] for row in read_table(args.changed)}
    special_head, special_order, special_nets, special_tail = read_nets(args.patched_def, "SPECIALNETS")

    def convert(name, statement):
        header, wiring = split_statement(statement)
        connections = header.split("+", 1)[0].strip()
        use = re.search(r"\+ USE (\S+)", header)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        out = [f"    {connections} + USE {use.group(1) if use else 'SIGNAL'}"]
        if not wiring:
            return "\n".join(out) + " ;\n"
        body = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s*", "", wiring.strip().rstrip(";").strip())
        first = True
        rects = []
        for segment in re.split(r"\bNEW\b", body):
            tokens = re.findall(r"\([^)]*\)|\S+", segment)
            if not tokens:
                continue
            layer = tokens.pop(0)
            taper = False
            while tokens and tokens[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                word = tokens.pop(0)
                taper = taper or word.startswith("TAPER")
                if word in ("TAPERRULE", "STYLE", "MASK"):
                    tokens.pop(0)
            width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
            points = []
            pieces = []
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    numbers = token.strip("()").split()
                    x = last[0] if numbers[0] == "*" else int(numbers[0])
                    y = last[1] if numbers[1] == "*" else int(numbers[1])
                    extension = int(numbers[2]) if len(numbers) > 2 else width // 2
                    last = (x, y)
                    points.append(f"( {x} {y} {extension} )")
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
                    x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
                    # A patch with both sides odd becomes two overlapping ones, since the reader takes no such rectangle
                    if (x2 - x1) % 2 and (y2 - y1) % 2:
                        step = 5 if y2 - y1 > 5 else 0
                        rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2 - step} )" if step else f"+ RECT {layer} ( {x1} {y1} ) ( {x2 + 5} {y2} )")
                        if step:
                            rects.append(f"+ RECT {layer} ( {x1} {y1 + step} ) ( {x2} {y2} )")
                    else:
                        rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                    if len(points) == 1:
                        points = []
                    index += 1
                elif token == "VIRTUAL":
                    fail(f"net {name}: VIRTUAL wiring is not handled")
                elif token == "MASK":
                    index += 1
                else:
                    points.append(token)
                index += 1
            if points:
                pieces.insert(0, f"{layer} {width} " + " ".join(points))
            for piece in pieces:
                out.append(("      + FIXED " if first else "      NEW ") + piece)
                first = False
        for rect in rects:
            out.append("      + FIXED " + rect)
        return "\n".join(out) + " ;\n"

    kept = []
    moved = 0
    for name in order:
        if name in changed:
            kept.append(name)
            continue
        special_nets[name] = convert(name, nets[name])
        special_order.append(name)
        moved += 1
    write_def(args.out_def + ".tmp", special_head, special_order, special_nets, special_tail, "SPECIALNETS")
    head, _, _, tail = read_nets(args.out_def + ".tmp")
    write_def(args.out_def, head, kept, {name: nets[name] for name in kept}, tail)
    say(f"{moved} nets held as fixed special nets, {len(kept)} left to route, {args.out_def} written")

elif args.step == "splice":
    head, order, nets, tail = read_nets(args.patched_def)
    _, routed_order, routed, _ = read_nets(args.routed_def)
    changed = [row["net"] for row in read_table(args.changed)]
    for name in changed:
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", split_statement(nets[name])[0].split("+", 1)[0])) < 2:
            continue
        if name not in routed:
            fail(f"net {name} is missing from {args.routed_def}")
        _, wiring = split_statement(routed[name])
        if not wiring:
            fail(f"net {name} was not routed")
        header, _ = split_statement(nets[name])
        nets[name] = header.rstrip() + "\n      " + wiring.strip() + "\n" if wiring.strip().endswith(";") else header.rstrip() + "\n      " + wiring.strip() + " ;\n"
    write_def(args.out_def, head, order, nets, tail)
    say(f"{len(changed)} routed nets spliced into {args.out_def}")

elif args.step == "avoid":
    # The router's violations sit at the pins of used spares that it could not
    # reach past the fixed wires; the nearest used spare on each is left out.
    with open(args.drc) as handle:
        items = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)", handle.read())
    used = read_table(args.used)
    members = {}
    for row in used:
        for pair in row["pins"].split():
            pin, net = pair.split("=", 1)
            members.setdefault(net, []).append(row)
    found = set()
    for kind, sources, x, y in items:
        rows = []
        for source in re.findall(r"(?:net|inst):(\S+)", sources):
            source = bare(source)
            rows += members.get(source, []) + [row for row in used if row["cell"] == source]
        if not rows:
            fail(f"a {kind} violation at ({x}, {y}) touches no used spare: {sources}")
        nearest = min(rows, key=lambda row: abs(float(row["x"]) - float(x)) + abs(float(row["y"]) - float(y)))
        reach = abs(float(nearest["x"]) - float(x)) + abs(float(nearest["y"]) - float(y))
        if reach > REACH:
            fail(f"a {kind} violation at ({x}, {y}) lies {reach:.0f} um from the nearest used spare {nearest['cell']}, "
                 f"so leaving that spare out would not remove it: {sources}")
        found.add(nearest["cell"])
        # The word's flip-flops and gate go together, so the next attempt takes another group's pair
        if nearest["role"] in ("register", "clock_gate"):
            found.update(row["cell"] for row in used if row["role"] in ("register", "clock_gate"))
    with open(args.avoid_list, "a") as handle:
        for cell in sorted(found):
            handle.write(f"{cell}\n")
    say(f"{len(items)} violations; left out next: {' '.join(sorted(found))}")
