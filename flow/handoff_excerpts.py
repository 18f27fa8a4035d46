#!/usr/bin/env python3
# Run record excerpts of a hand-off

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(description="Collect the timing, drop, clock and pin excerpts of a hand-off folder as reStructuredText.")
parser.add_argument("level")
parser.add_argument("handoff", help="the level's hand-off folder")
parser.add_argument("--run", required=True, help="the run whose databases the hand-off was made from, such as 'run 5'")
parser.add_argument("--out", required=True, help="file to write, such as handoff_LEVEL.rst")
args = parser.parse_args()

TAG = "handoff_excerpts"


def need(*parts):
    path = os.path.join(args.handoff, *parts)
    if not os.path.isfile(path):
        sys.exit(f"{TAG}: missing {path}")
    return path


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# Read the manifest
manifest = {}
for line in open(need(f"{args.level}_manifest.txt")):
    key, _, value = line.rstrip("\n").partition(": ")
    if key != "file":
        manifest[key] = value
for key in ("command", "commit", "sign-off", "corners", "modes"):
    if key not in manifest:
        sys.exit(f"{TAG}: the manifest lacks '{key}'")
corners = manifest["corners"].split()
modes = manifest["modes"].split()

signed_folder, _, signed_verdict = manifest["sign-off"].partition(", verdict ")
commit, _, dirty = manifest["commit"].partition(" ")
manifest["commit"] = f"``{commit}``" + (f" {dirty}" if dirty else "")
heading = f"Hand-off of ``{args.level}`` from {args.run}"
text = [heading, "-" * len(heading), "",
        f"Made by ``{manifest['command']}`` at commit {manifest['commit']}, from the sign-off in "
        f"``{signed_folder}`` (verdict {signed_verdict}). These excerpts were collected by ``python3 flow/handoff_excerpts.py "
        f"{args.level} {args.handoff} --run '{args.run}' --out {args.out}``.", ""]

# Sum up the timing by mode and corner
rows = {}
with open(need("reports", "timing_summary.csv"), newline="") as handle:
    for row in csv.DictReader(handle):
        key = (row["mode"], row["corner"])
        entry = rows.setdefault(key, {"setup": None, "hold": None})
        slack = float(row["worst_slack_ns"])
        if entry[row["check"]] is None or slack < entry[row["check"]][0]:
            entry[row["check"]] = (slack, row["group"], row["endpoint"])
timing = []
for mode in modes:
    for corner in corners:
        entry = rows.get((mode, corner))
        if not entry or None in entry.values():
            sys.exit(f"{TAG}: the timing summary lacks {mode} at {corner}")
        setup, hold = entry["setup"], entry["hold"]
        timing.append([mode, corner, f"{setup[0]:+.3f} ({setup[1]})", f"{hold[0]:+.3f} ({hold[1]})"])
text += table("Worst slack in ns, with its path group", ["Mode", "Corner", "Setup", "Hold"], timing)

# Take the port figures of the Liberty check
check = open(need("reports", "liberty_vs_flat.txt")).read().splitlines()
verdict = check[-1] if check else "no verdict"
largest = []
for corner in corners:
    worst = None
    for line in check:
        match = re.match(rf"{corner}: (\S.*?)\s{{2,}}(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([+-][0-9.]+)\s+(.*)$", line)
        if match and (worst is None or abs(float(match.group(6))) > abs(float(worst[5]))):
            worst = match.groups()
    if worst is None:
        sys.exit(f"{TAG}: the Liberty check shows no figure at {corner}")
    largest.append([corner, f"{float(worst[5]):+.1f}", f"{worst[0].strip()} {worst[1]} at {worst[6]}"])
text += table(f"Liberty views against flat timing, largest difference in ps (verdict {verdict})",
              ["Corner", "Difference", "Where"], largest)

# Sum up the drop of each rail
drops = []
with open(need("reports", "ir_summary.csv"), newline="") as handle:
    for row in csv.DictReader(handle):
        drops.append([row["rail"], f"{1000 * float(row['worst_drop_v']):.2f}", row["worst_drop_pct"],
                      f"{1000 * float(row['average_drop_v']):.2f}", row["where"]])
feed = open(need("reports", "ir_feed.txt")).read().strip()
text += table("Static drop at the workload", ["Rail", "Worst (mV)", "Worst (%)", "Average (mV)", "Where"], drops)
text += [f"Sign-off notes the feed as {feed}.", ""]

# Sum up the clock insertion delay
clocks = []
for corner in corners:
    with open(need("reports", f"clocks_{corner}.txt"), newline="") as handle:
        for row in csv.DictReader(handle):
            clocks.append([corner, row["clock"], row["kind"], row["sinks"], row["min_ns"], row["mean_ns"], row["max_ns"], row["spread_ns"]])
text += table("Clock insertion delay without derates in ns",
              ["Corner", "Clock", "Sinks", "Count", "Least", "Mean", "Largest", "Spread"], clocks)

# Sum up the pins by edge
edges = {}
with open(need(f"{args.level}_pins.csv"), newline="") as handle:
    for row in csv.DictReader(handle):
        along = float(row["y_um"] if row["side"] in ("west", "east") else row["x_um"])
        entry = edges.setdefault((row["side"], row["layer"]), [0, along, along, set()])
        entry[0] += 1
        entry[1] = min(entry[1], along)
        entry[2] = max(entry[2], along)
        entry[3].add(row["pin"])
pins = [[side, layer, f"{len(names)} ({count} shapes)" if count != len(names) else str(count), f"{low:.2f} to {high:.2f}"]
        for (side, layer), (count, low, high, names) in sorted(edges.items())]
text += table("Pins by edge, with the supply pins over the block as area", ["Edge", "Layer", "Pins", "Span along the edge (um)"], pins)

with open(args.out, "w") as handle:
    handle.write("\n".join(text))
print(f"{TAG}: wrote {args.out}", flush=True)
