#!/usr/bin/env python3
"""Sums a global-route congestion report's overflow by floorplan region."""
import argparse
import json
import re
import sys


def regions(plan):
    found = []
    for macro in plan["macros"]:
        found.append(("over " + macro["role"], macro["box"]))
    names = {"channel_0": "channel C1", "channel_2": "channel C2", "spine": "spine"}
    for blockage in plan["partial_blockages"]:
        found.append((names.get(blockage["name"], blockage["name"]), blockage["box"]))
    block = plan["macro_block"]
    core = plan["core"]
    found.append(("west strip", [core[0], block[1], block[0], core[3]]))
    found.append(("east strip", [block[2], block[1], core[2], core[3]]))
    found.append(("rest of the macro block", block))
    found.append(("band", plan["band"]))
    return found


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    areas = regions(plan)
    totals = {}
    kind = None
    overflow = None
    count = 0
    for line in open(args.report):
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            kind = match.group(1)
            continue
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if kind is None or overflow is None:
                sys.exit("unparsed violation before line: " + line.strip())
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            name = next((name for name, box in areas if inside(box, x, y)), "outside the core")
            entry = totals.setdefault(name, {"Horizontal": 0, "Vertical": 0})
            entry[kind] = entry.get(kind, 0) + overflow
            count += 1
            kind = None
            overflow = None
    if kind is not None or overflow is not None:
        sys.exit("report ends inside a violation")

    print(f"{'region':28s} {'horizontal':>10s} {'vertical':>10s} {'total':>8s}")
    grand = 0
    for name, entry in sorted(totals.items(), key=lambda item: -sum(item[1].values())):
        total = sum(entry.values())
        grand += total
        print(f"{name:28s} {entry['Horizontal']:10d} {entry['Vertical']:10d} {total:8d}")
    print(f"{'all':28s} {'':10s} {'':10s} {grand:8d}  ({count} cells)")


if __name__ == "__main__":
    main()
