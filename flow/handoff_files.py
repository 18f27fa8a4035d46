#!/usr/bin/env python3
# Hand-off files from sign-off

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

TAG = "handoff"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Copy and summarize the signed-off files of a level into its hand-off folder.")
parser.add_argument("--level", required=True)
parser.add_argument("--final", required=True, help="folder of the final database: LEVEL.{def,v,gds}")
parser.add_argument("--signed", required=True, help="sign-off folder of that database")
parser.add_argument("--chains", required=True, help="scan chain table of the level")
parser.add_argument("--out", required=True, help="hand-off folder")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--view-modes", nargs="+", default=["func"], help="modes with Liberty views")
parser.add_argument("--command", default="", help="command that made the hand-off, for the manifest")
args = parser.parse_args()


def fail(text):
    print(f"{TAG}: {text}", flush=True)
    print(f"{TAG}: FAIL", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def copy(source, name):
    target = os.path.join(args.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(need(source), target)
    return target


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the modes from the level's sign-off configuration
def modes_of(config):
    with open(need(config), "rb") as handle:
        data = tomllib.load(handle)
    found = [mode["name"] for mode in data.get("mode", [])]
    for include in data.get("include", []):
        found += [mode for mode in modes_of(os.path.join(ROOT, include)) if mode not in found]
    return found


level = args.level


def final(suffix):
    return os.path.join(args.final, level + suffix)


def signed(*parts):
    return os.path.join(args.signed, *parts)


report = json.load(open(need(signed("report.json"))))
modes = modes_of(os.path.join(ROOT, "signoff", f"{level}.toml"))
if not modes:
    fail(f"signoff/{level}.toml names no mode")
unsigned = [mode for mode in args.view_modes if mode not in modes]
if unsigned:
    fail(f"Liberty views of {', '.join(unsigned)}, which sign-off does not time")

# Match the sign-off to the database
# Sign-off records the sums of the DEF and GDS that it judged.
print(f"{TAG}: checking that {args.signed} judged {args.final}", flush=True)
judged = {os.path.basename(path): digest for path, digest in report.get("inputs", {}).items()}
for suffix in (".def", ".gds"):
    name = level + suffix
    if name not in judged:
        fail(f"sign-off records no {name}")
    if sha256(need(final(suffix))) != judged[name]:
        fail(f"{final(suffix)} is not the {name} that sign-off judged")
verdict = report.get("verdict", "none")
if verdict != "PASS":
    print(f"{TAG}: sign-off verdict {verdict}: these views are of a level that is not signed off", flush=True)

# Copy the layout, netlist, parasitics and constraints
print(f"{TAG}: copying the layout, netlist, parasitics and constraints", flush=True)
copy(final(".gds"), f"{level}.gds")
copy(final(".v"), f"{level}.v")
copy(args.chains, f"{level}_scan_chains.txt")
for corner in args.corners:
    copy(signed("parasitics", f"{corner}.spef"), f"{level}_{corner}.spef")
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off picks at each corner, so each mode has one file a corner.
for mode in modes:
    for corner in args.corners:
        copy(signed("timing", mode, corner, "effective.sdc"), f"{level}_{mode}_{corner}.sdc")

# Copy the timing reports and sum up the worst path of each group
print(f"{TAG}: copying the timing reports of {len(modes)} modes", flush=True)
summary = []
for mode in modes:
    for corner in args.corners:
        for side in ("setup", "hold"):
            path = copy(signed("timing", mode, corner, f"{side}.rpt"), os.path.join("reports", f"{side}_{mode}_{corner}.rpt"))
            text = open(path).read()
            worst = {}
            for block in re.split(r"\n(?=Startpoint: )", text):
                group = re.search(r"^Path Group: (.+)$", block, re.M)
                slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
                start = re.search(r"^Startpoint: (\S+)", block, re.M)
                end = re.search(r"^Endpoint: (\S+)", block, re.M)
                if not (group and slack and start and end):
                    continue
                value = float(slack.group(1))
                if group.group(1) not in worst or value < worst[group.group(1)][0]:
                    worst[group.group(1)] = (value, start.group(1), end.group(1))
            if not worst:
                fail(f"no path in {path}")
            for group, (value, start, end) in sorted(worst.items()):
                summary.append([mode, corner, side, group, f"{value:.4f}", start, end])
with open(os.path.join(args.out, "reports", "timing_summary.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "check", "group", "worst_slack_ns", "startpoint", "endpoint"])
    writer.writerows(summary)

# Copy the drop report of each rail and sum them up
rails = [item["name"].split("/", 1)[1] for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
if not rails:
    fail("sign-off reports no drop of any rail")
print(f"{TAG}: copying the drop reports of {', '.join(rails)}", flush=True)
fields = {"Total power": "power_w", "Supply voltage": "supply_v", "Average IR drop": "average_drop_v",
          "Worstcase IR drop": "worst_drop_v", "Percentage drop": "worst_drop_pct"}
with open(os.path.join(args.out, "reports", "ir_summary.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["rail"] + list(fields.values()) + ["where"])
    for rail in rails:
        path = copy(signed("ir", f"{rail}.log"), os.path.join("reports", f"ir_{rail}.log"))
        values = {}
        for line in open(path):
            name, _, value = line.partition(":")
            if name.strip() in fields:
                values[fields[name.strip()]] = value.split()[0]
        if len(values) != len(fields):
            fail(f"{path} lacks {', '.join(sorted(set(fields.values()) - set(values)))}")
        where = next(item["text"].split(" at ", 1)[-1] for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{rail}")
        writer.writerow([rail] + [values[field] for field in fields.values()] + [where])
with open(os.path.join(args.out, "reports", "ir_feed.txt"), "w") as handle:
    handle.write("\n".join(report["checks"]["ir"].get("notes", [])) + "\n")
copy(signed("report.json"), os.path.join("reports", "signoff.json"))

# Check the abstract
# Metal1 to Metal5 are blocked over the block, and TopMetal1 holds the
# supply pins without a blockage over them.
lef_path = need(os.path.join(args.out, f"{level}.lef"))
lef = open(lef_path).read()
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
if not obstruction:
    fail(f"{lef_path} has no OBS section")
blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)))
missing = {f"Metal{number}" for number in range(1, 6)} - blocked
if missing:
    fail(f"{lef_path} leaves {', '.join(sorted(missing))} open")
if "TopMetal1" in blocked:
    print(f"{TAG}: {lef_path} blocks some TopMetal1 outside the supply pins", flush=True)
for net in ("VDD", "VSS"):
    pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", lef, re.M | re.S)
    if not pin or "LAYER TopMetal1" not in pin.group(1):
        fail(f"{lef_path} has no {net} pin on TopMetal1")


# Name the views of a mode
# The functional views keep the names that the chip already reads.
def mode_stem(mode, stem):
    return stem if mode == "func" else f"{stem}_{mode}"


# Check that every view is there
timing_views = {(mode, corner): f"{mode_stem(mode, level)}_{corner}.lib" for mode in args.view_modes for corner in args.corners}
clock_reports = [os.path.join("reports", f"{mode_stem(mode, 'clocks')}_{corner}.txt") for mode in args.view_modes for corner in args.corners]
expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pins.csv", f"{level}_scan_chains.txt", f"{level}_spares.tsv"]
expected += [f"{level}_{corner}.spef" for corner in args.corners]
expected += list(timing_views.values())
expected += [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in args.corners]
expected += clock_reports
absent = [name for name in expected if not os.path.isfile(os.path.join(args.out, name))]
if absent:
    fail(f"missing views: {', '.join(absent)}")

# Write the manifest
def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "--short", "HEAD") or "unknown"
changed = git("status", "--porcelain", "--untracked-files=no")
with open(os.path.join(args.out, f"{level}_manifest.txt"), "w") as handle:
    handle.write(f"level: {level}\n")
    handle.write(f"command: {args.command}\n")
    handle.write(f"commit: {commit}{' with uncommitted changes' if changed else ''}\n")
    handle.write(f"sign-off: {args.signed}, verdict {verdict}\n")
    handle.write(f"modes: {' '.join(modes)}\n")
    handle.write(f"corners: {' '.join(args.corners)}\n")
    for (mode, corner), name in timing_views.items():
        handle.write(f"timing view: {mode} {corner} {name}\n")
    for name in sorted(expected):
        path = os.path.join(args.out, name)
        handle.write(f"file: {name} {os.path.getsize(path)} {sha256(path)}\n")
print(f"{TAG}: wrote {level}_manifest.txt, {len(expected)} views, sign-off verdict {verdict}", flush=True)
