#!/usr/bin/env python3
# Edge-veto ECO: touched endpoints before and after

import argparse
import re
import sys

TAG = "veto_eco"
SETUP_MARGIN = 0.15

parser = argparse.ArgumentParser(description="Compare the touched endpoints' slack before and after the ECO.")
parser.add_argument("--before", nargs=2, required=True, help="slow and fast tables of the start level")
parser.add_argument("--after", nargs=2, required=True, help="slow and fast tables of the ECO level")
parser.add_argument("--logs", nargs=4, required=True, help="timing logs of the start and the ECO level, slow and fast")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            handle.readline()
            for line in handle:
                endpoint, corner, check, slack, start = line.rstrip("\n").split("\t")
                rows[(endpoint, corner)] = (slack, start)
    return rows


before = read(args.before)
after = read(args.after)
misses = []
lines = ["endpoint\tcorner\tbefore_ns\tafter_ns\tstartpoint_after"]
for (endpoint, corner), (slack, start) in sorted(after.items()):
    old = before.get((endpoint, corner), ("-", "-"))[0]
    lines.append(f"{endpoint}\t{corner}\t{old}\t{slack}\t{start}")
    try:
        value = float(slack)
    except ValueError:
        misses.append(f"{endpoint} at {corner}: {slack}")
        continue
    if corner == "slow" and value < SETUP_MARGIN:
        misses.append(f"{endpoint}: setup slack {value:.3f} ns below {SETUP_MARGIN}")
    if corner == "fast" and value < 0:
        misses.append(f"{endpoint}: hold slack {value:.3f} ns")
# The whole design at both corners: worst slack and electrical misses
def summary(path):
    with open(path) as handle:
        text = handle.read()
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    if not setup or not hold:
        print(f"{TAG}: no worst slack in {path}")
        print(f"{TAG}: FAIL")
        sys.exit(1)
    violators = re.findall(r"^(\S+)\s+\S+\s+\S+\s+-?[\d.]+ \(VIOLATED\)", text, re.M)
    return float(setup.group(1)), float(hold.group(1)), violators


start_slow, start_fast, eco_slow, eco_fast = (summary(path) for path in args.logs)
lines.append("")
lines.append("design	corner	before_ns	after_ns")
lines.append(f"worst setup	slow	{start_slow[0]:.3f}	{eco_slow[0]:.3f}")
lines.append(f"worst hold	fast	{start_fast[1]:.3f}	{eco_fast[1]:.3f}")
lines.append(f"slew, capacitance and fanout misses	both	{len(start_slow[2]) + len(start_fast[2])}	{len(eco_slow[2]) + len(eco_fast[2])}")
if eco_slow[0] < SETUP_MARGIN:
    misses.append(f"worst setup slack of the design {eco_slow[0]:.3f} ns below {SETUP_MARGIN}")
if eco_fast[1] < 0:
    misses.append(f"worst hold slack of the design {eco_fast[1]:.3f} ns")
for pin in eco_slow[2] + eco_fast[2]:
    misses.append(f"electrical miss at {pin}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"{TAG}: {line}")
for miss in misses:
    print(f"{TAG}: miss: {miss}")
print(f"{TAG}: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
