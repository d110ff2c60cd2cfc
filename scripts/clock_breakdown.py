#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict


def group_name(gate, master):
    if master.startswith("RM_IHPSG13_"):
        return "SRAM clock pins"
    if gate == "port":
        return "ungated flip-flops"
    return re.sub(r"_clone_\d+$", "", re.sub(r"\\?\[\d+\\?\]", "[*]", gate))


def main():
    parser = argparse.ArgumentParser(description="clock arrivals by clock gate")
    parser.add_argument("csv")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--grid", type=float, default=0.0, help="also bin ungated flip-flops in squares of this size (um)")
    args = parser.parse_args()

    groups = defaultdict(list)
    cells = defaultdict(list)
    with open(args.csv) as handle:
        rows = [row for row in csv.DictReader(handle) if row["clock"] == args.clock]
    if not rows:
        sys.exit(f"clock_breakdown: no clock pins of {args.clock} in {args.csv}")
    for row in rows:
        name = group_name(row["gate"], row["master"])
        arrival = float(row["arrival_ns"])
        groups[name].append(arrival)
        if args.grid and name == "ungated flip-flops":
            cells[(int(float(row["x_um"]) // args.grid), int(float(row["y_um"]) // args.grid))].append(arrival)

    flops = [value for name, values in groups.items() if name != "SRAM clock pins" for value in values]
    print(f"{'group':44} {'pins':>6} {'min':>7} {'p5':>7} {'mean':>7} {'p95':>7} {'max':>7}  (ns)")
    for name, values in sorted(groups.items(), key=lambda item: -len(item[1])):
        values.sort()
        print(f"{name:44} {len(values):6d} {values[0]:7.3f} {values[len(values) // 20]:7.3f} "
              f"{statistics.mean(values):7.3f} {values[len(values) * 19 // 20]:7.3f} {values[-1]:7.3f}")
    print(f"flip-flops {len(flops)}, spread {max(flops) - min(flops):.3f} ns")
    for (column, row), values in sorted(cells.items()):
        print(f"ungated x {column * args.grid:6.0f} y {row * args.grid:6.0f} {len(values):5d} "
              f"min {min(values):.3f} mean {statistics.mean(values):.3f} max {max(values):.3f}")


if __name__ == "__main__":
    main()
