#!/usr/bin/env python3
# Frozen exceptions from the ECO's patch report

import argparse
import re
import sys

TAG = "frozen_except"

parser = argparse.ArgumentParser(description="Generate the [frozen] exceptions of an ECO level from its patch report, or check the configuration's against them.")
parser.add_argument("patch", help="patch report of the ECO (patch.tsv)")
parser.add_argument("config", help="sign-off configuration of the ECO level")
parser.add_argument("--write", action="store_true", help="write the exceptions into the configuration")
args = parser.parse_args()


def log(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    log(text)
    log("FAIL")
    sys.exit(1)


# Name a group of cells by the part before its index
def pattern(name):
    match = re.match(r"^(eco_mask_.*?_)\d+$", name) or re.match(r"^(.*?)\[\d+\].*\$_[A-Z0-9_]+_$", name)
    return match.group(1) + "*" if match else name


# Read the patch's report
tree = set()
removed = set()
try:
    with open(args.patch) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["change", "name", "cell", "tree"]:
            fail(f"cannot run: {args.patch} has the header {header}")
        for line in handle:
            change, name, cell, on_tree = line.rstrip("\n").split("\t")
            if change == "added" and on_tree == "yes":
                tree.add(pattern(name))
            elif change == "removed":
                removed.add(name)
except (OSError, ValueError) as error:
    fail(f"cannot run: {error}")
if not tree:
    fail(f"cannot run: {args.patch} lists no cell on the clock tree")

# Give each exception its reason
excepted = sorted(tree) + sorted(removed)
reason = ("the mask word's clock gate, its clock buffers and its flip-flops join the register file's clock tree "
          f"({', '.join(sorted(tree))}), and the leaf that drives the threshold register's gate takes the new gate as a sink")
if removed:
    reason += f"; start cells removed by the patch: {', '.join(sorted(removed))}"
lines = ["except = [" + ", ".join(f'"{name}"' for name in excepted) + "]",
         "reason = \"" + reason + "\""]
log(f"{len(tree)} groups on the clock tree, {len(removed)} start cells removed")

# Compare with the configuration, or write into it
with open(args.config) as handle:
    text = handle.read()
block = re.search(r"^\[frozen\]\n(?:.*\n)*?(?=\n|\[|\Z)", text, re.M)
if not block:
    fail(f"cannot run: no [frozen] table in {args.config}")
kept = [line for line in block.group(0).splitlines() if not line.startswith(("except =", "reason ="))]
wanted = "\n".join(kept + lines) + "\n"
if block.group(0) == wanted:
    log(f"PASS ({args.config} holds the exceptions of {args.patch})")
    sys.exit(0)
if args.write:
    with open(args.config, "w") as handle:
        handle.write(text[:block.start()] + wanted + text[block.end():])
    log(f"wrote the exceptions into {args.config}")
    log("PASS")
    sys.exit(0)
for line in lines:
    log(f"expected: {line}")
fail(f"{args.config} does not hold the exceptions of {args.patch}; run with --write and commit the configuration")
