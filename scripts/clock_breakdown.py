#!/usr/bin/env python3
import argparse
import csv
import json
import re
import statistics
from collections import defaultdict

from clock_tree import ClockTree, centre, fail, load_wires, manhattan


def group_name(gate, master):
    if master.startswith("RM_IHPSG13_"):
        return "SRAM clock pins"
    if gate == "port":
        return "ungated flip-flops"
    return re.sub(r"_clone_\d+$", "", re.sub(r"\\?\[\d+\\?\]", "[*]", gate))


def read_rows(path, clock):
    try:
        with open(path) as handle:
            rows = [row for row in csv.DictReader(handle) if row["clock"] == clock]
    except (OSError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no clock pins of {clock} in {path}")
    return rows


def read_tree(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no tree cell")
    return {row["inst"]: row for row in rows}


def by_gate(rows, grid):
    groups = defaultdict(list)
    cells = defaultdict(list)
    for row in rows:
        name = group_name(row["gate"], row["master"])
        arrival = float(row["arrival_ns"])
        groups[name].append(arrival)
        if grid and name == "ungated flip-flops":
            cells[(int(float(row["x_um"]) // grid), int(float(row["y_um"]) // grid))].append(arrival)

    flops = [value for name, values in groups.items() if name != "SRAM clock pins" for value in values]
    print(f"{'group':44} {'pins':>6} {'min':>7} {'p5':>7} {'mean':>7} {'p95':>7} {'max':>7}  (ns)")
    for name, values in sorted(groups.items(), key=lambda item: -len(item[1])):
        values.sort()
        print(f"{name:44} {len(values):6d} {values[0]:7.3f} {values[len(values) // 20]:7.3f} "
              f"{statistics.mean(values):7.3f} {values[len(values) * 19 // 20]:7.3f} {values[-1]:7.3f}")
    print(f"flip-flops {len(flops)}, spread {max(flops) - min(flops):.3f} ns")
    for (column, row), values in sorted(cells.items()):
        print(f"ungated x {column * grid:6.0f} y {row * grid:6.0f} {len(values):5d} "
              f"min {min(values):.3f} mean {statistics.mean(values):.3f} max {max(values):.3f}")


# FLOORPLAN REGIONS
# The band in thirds across and halves up, the side strips beside the macro
# block, each channel between facing SRAM pin edges and the spine. Anything
# else inside the macro block is one more region, so that no pin is dropped.
def regions(plan):
    for key in ("core", "band", "macro_block", "spine", "macros"):
        if key not in plan:
            fail(f"the floorplan has no {key} region")
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    band_x0, band_y0, band_x1, band_y1 = plan["band"]
    block_x0, block_y0, block_x1, block_y1 = plan["macro_block"]
    found = []
    width = (band_x1 - band_x0) / 3
    height = (band_y1 - band_y0) / 2
    for row, level in enumerate(("lower", "upper")):
        for column, side in enumerate(("west", "centre", "east")):
            found.append((f"band {side} {level}", [band_x0 + column * width, band_y0 + row * height,
                                                  band_x0 + (column + 1) * width, band_y0 + (row + 1) * height]))
    found.append(("west strip", [core_x0, band_y1, block_x0, core_y1]))
    found.append(("east strip", [block_x1, band_y1, core_x1, core_y1]))
    found.append(("spine", plan["spine"]))
    macros = plan["macros"]
    for upper in macros:
        if upper.get("pin_edge") != "bottom":
            continue
        ux0, uy0, ux1, _ = upper["box"]
        facing = [lower for lower in macros if lower.get("pin_edge") == "top"
                  and lower["box"][3] <= uy0 and min(ux1, lower["box"][2]) > max(ux0, lower["box"][0])]
        if facing:
            lower = max(facing, key=lambda macro: macro["box"][3])
            found.append((f"channel {lower['role']}-{upper['role']}",
                          [max(ux0, lower["box"][0]), lower["box"][3], min(ux1, lower["box"][2]), uy0]))
    found.append(("macro block, other", [block_x0, band_y1, block_x1, block_y1]))
    return found


def region_of(found, x, y):
    for name, (x0, y0, x1, y1) in found:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "outside every region"


def gate_group(gate):
    return re.sub(r"_clone_\d+$", "", gate.replace("\\", ""))


def summary(values):
    if not values:
        return "     -       -       -"
    return f"{min(values):6.3f}  {statistics.mean(values):6.3f}  {max(values):6.3f}"


def main():
    parser = argparse.ArgumentParser(description="clock arrivals by clock gate, floorplan region and SRAM branch")
    parser.add_argument("csv", help="arrivals at the slow corner (scripts/clock_arrivals.tcl)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--grid", type=float, default=0.0, help="also bin ungated flip-flops in squares of this size (um)")
    parser.add_argument("--fast", help="arrivals at the fast corner")
    parser.add_argument("--tree", help="tree cells at the slow corner (ARRIVALS_TREE)")
    parser.add_argument("--fast-tree", help="tree cells at the fast corner")
    parser.add_argument("--floorplan", help="floorplan.json of the run")
    parser.add_argument("--wires", help="clock wires of the database (scripts/clock_wires.tcl)")
    args = parser.parse_args()

    rows = read_rows(args.csv, args.clock)
    if not args.floorplan:
        by_gate(rows, args.grid)
        return
    for option in ("fast", "tree", "fast_tree", "wires"):
        if getattr(args, option) is None:
            fail(f"--floorplan needs --{option.replace('_', '-')} too")

    fast_rows = {row["pin"]: row for row in read_rows(args.fast, args.clock)}
    missing = [row["pin"] for row in rows if row["pin"] not in fast_rows]
    if missing or len(fast_rows) != len(rows):
        fail(f"the corners time different pins: {len(rows)} slow, {len(fast_rows)} fast, e.g. {missing[:1]}")
    with open(args.floorplan) as handle:
        found = regions(json.load(handle))
    tree = ClockTree(load_wires(args.wires))
    roots = [name for name in tree.order if tree.nets[name]["driver"]["name"] == args.clock]
    if not roots:
        fail(f"no clock net is driven by the port {args.clock}")
    slow_cells = read_tree(args.tree)
    fast_cells = read_tree(args.fast_tree)

    # GROUPS
    groups = defaultdict(list)
    for row in rows:
        if row["master"].startswith("RM_IHPSG13_"):
            hops = tree.path_to(row["net"], row["pin"])
            branch = next((hop["net"] for hop in hops if re.fullmatch(r"hreg_sram_clock_[a-z]+", hop["net"])),
                          "no column branch")
            name = f"SRAM {branch}"
        elif row["gate"] == "port":
            name = region_of(found, float(row["x_um"]), float(row["y_um"]))
        else:
            name = f"gate {gate_group(row['gate'])}"
        groups[name].append(row)
    order = [name for name, _ in found] + ["outside every region"]
    names = [name for name in order if name in groups]
    names += sorted(name for name in groups if name.startswith("gate "))
    names += sorted(name for name in groups if name.startswith("SRAM "))

    print(f"clock {args.clock}: {len(rows)} clock pins, arrivals at the pin (midpoint of early and late, ns)")
    print()
    print(f"{'group':58} {'pins':>5}   {'slow min   mean    max':22}   {'fast min   mean    max':22}")
    for name in names:
        members = groups[name]
        slow = [float(row["arrival_ns"]) for row in members]
        fast = [float(fast_rows[row["pin"]]["arrival_ns"]) for row in members]
        print(f"{name:58} {len(members):5d}   {summary(slow)}   {summary(fast)}")
    units = defaultdict(list)
    for name in names:
        if name.startswith("gate "):
            units[f"gated, {name.split()[1].split('.')[0]}"].extend(groups[name])
    for name, members in sorted(units.items()):
        slow = [float(row["arrival_ns"]) for row in members]
        fast = [float(fast_rows[row["pin"]]["arrival_ns"]) for row in members]
        print(f"{name:58} {len(members):5d}   {summary(slow)}   {summary(fast)}")
    flops = [row for row in rows if not row["master"].startswith("RM_IHPSG13_")]
    srams = [row for row in rows if row["master"].startswith("RM_IHPSG13_")]
    for corner, source in (("slow", None), ("fast", fast_rows)):
        values = [float((source[row["pin"]] if source else row)["arrival_ns"]) for row in flops]
        line = (f"flip-flops at the {corner} corner: {len(values)}, mean {statistics.mean(values):.3f}, "
                f"spread {max(values) - min(values):.3f} ns")
        if srams:
            sram_mean = statistics.mean(float((source[row["pin"]] if source else row)["arrival_ns"]) for row in srams)
            line += f"; SRAM clock pins {len(srams)}, mean {sram_mean:.3f}, advance {statistics.mean(values) - sram_mean:.3f} ns"
        print(line)

    # TREE CELLS
    masters = defaultdict(int)
    for name in tree.order:
        if tree.root[name] == roots[0] and tree.nets[name]["driver"]["inst"]:
            masters[tree.nets[name]["driver"]["master"]] += 1
    print()
    print(f"tree cells of {args.clock}: " + ", ".join(f"{count} {master}" for master, count in
                                               sorted(masters.items(), key=lambda item: -item[1])))
    levels = [len(tree.path_to(row["net"], row["pin"])) - 1 for row in rows]
    print(f"cells from the port to a clock pin: {min(levels)} to {max(levels)}")

    # ROOT CHAIN
    # From the port down to the first net that fans out to more than one cell,
    # then each branch of that net down to its own first fan-out
    def chain(net, indent):
        while True:
            driver = tree.nets[net]["driver"]
            cell = driver["inst"] or driver["name"]
            slow, fast = slow_cells.get(cell), fast_cells.get(cell)
            if slow is None or fast is None:
                fail(f"{cell} has no arrival in the tree files")
            x, y = centre(driver["box"])
            print(f"{indent}{cell:36} {driver['master']:16} x {x:7.1f} y {y:7.1f}   slow {float(slow['arrival_ns']):6.3f}"
                  f"   fast {float(fast['arrival_ns']):6.3f}   drives {net} "
                  f"({tree.flops_below[net]} flip-flop and {tree.macros_below[net]} SRAM pins below)")
            if len(tree.children[net]) != 1 or len(tree.nets[net]["loads"]) != 1:
                return net
            net = tree.children[net][0]

    print()
    print("root chain (arrival at each output; ns at the slow and fast corner)")
    fork = chain(roots[0], "  ")
    for child in tree.children[fork]:
        print(f"  branch of {fork}:")
        chain(child, "    ")

    # DELAY BUFFERS
    # Chains of the tree builder's delay buffers, with the delay from the
    # chain's input to its last output
    def delay_buffer(name):
        return tree.nets[name]["driver"]["inst"].startswith("delaybuf_")

    def continues(name):
        above = tree.parent.get(name)
        return delay_buffer(name) and above is not None and delay_buffer(above[0]) \
            and len(tree.children[above[0]]) == 1

    chains = []
    for name in tree.order:
        if not delay_buffer(name) or continues(name):
            continue
        chain = [tree.nets[name]["driver"]["inst"]]
        below = name
        while len(tree.children[below]) == 1 and continues(tree.children[below][0]):
            below = tree.children[below][0]
            chain.append(tree.nets[below]["driver"]["inst"])
        chains.append((chain, below))
    print()
    print(f"delay buffers: {sum(len(chain) for chain, _ in chains)} in {len(chains)} chains")
    print(f"  {'first':24} {'last':24} {'count':>5} {'slow':>7} {'fast':>7}  {'flip-flops below':>16}  feeds")
    for chain, below in sorted(chains, key=lambda item: -tree.flops_below[item[1]]):
        delays = []
        for cells in (slow_cells, fast_cells):
            delays.append(float(cells[chain[-1]]["arrival_ns"]) - float(cells[chain[0]]["input_arrival_ns"]))
        feeds = ", ".join(sorted({tree.nets[child]["driver"]["master"] for child in tree.children[below]}
                                 | {load["master"] for load in tree.nets[below]["loads"] if load["kind"] != "tree"}))
        print(f"  {chain[0]:24} {chain[-1]:24} {len(chain):5d} {delays[0]:7.3f} {delays[1]:7.3f}  "
              f"{tree.flops_below[below]:16d}  {feeds}")

    # PATHS
    # Hop by hop to the median sink of each SRAM branch, of the earliest and the
    # latest region and of the latest clock gate
    means = {name: statistics.mean(float(row["arrival_ns"]) for row in groups[name]) for name in names}
    places = [name for name in names if not name.startswith(("SRAM ", "gate "))]
    gates = [name for name in names if name.startswith("gate ")]
    shown = [name for name in names if name.startswith("SRAM ")]
    shown += [min(places, key=means.get), max(places, key=means.get)]
    if gates:
        shown.append(max(gates, key=means.get))
    for name in shown:
        members = sorted(groups[name], key=lambda row: float(row["arrival_ns"]))
        median = members[len(members) // 2]
        print()
        print(f"path to {median['pin']} ({name}), arrival at each cell's output (ns), hop lengths (um)")
        for hop in tree.path_to(median["net"], median["pin"]):
            cell = tree.nets[hop["net"]]["driver"]["inst"] or hop["driver"]
            routed = f"{hop['routed_um']:7.0f}" if hop["routed_um"] is not None else "      -"
            print(f"  {cell:48} {hop['master']:16} slow {float(slow_cells[cell]['arrival_ns']):6.3f}"
                  f" fast {float(fast_cells[cell]['arrival_ns']):6.3f}   straight {hop['straight_um']:6.0f} routed {routed}")
        print(f"  {median['pin']:48} {'':16} slow {float(median['arrival_ns']):6.3f}"
              f" fast {float(fast_rows[median['pin']]['arrival_ns']):6.3f}")

    # PORT TO GROUP
    # Straight distance from the port to the group's centre, and the tree's path
    # to the group's median sink: its levels, the straight hops between each
    # driver and load, and the routed length of those hops.
    port_xy = centre(tree.nets[roots[0]]["driver"]["box"])
    print()
    print(f"port {args.clock} at x {port_xy[0]:.1f} y {port_xy[1]:.1f}; path to each group's median sink (um)")
    print(f"{'group':58} {'centre x':>8} {'y':>7} {'straight':>8} {'levels':>6} {'hops':>7} {'routed':>7}  median sink")
    for name in names:
        members = sorted(groups[name], key=lambda row: float(row["arrival_ns"]))
        x = statistics.mean(float(row["x_um"]) for row in members)
        y = statistics.mean(float(row["y_um"]) for row in members)
        median = members[len(members) // 2]
        hops = tree.path_to(median["net"], median["pin"])
        routed = [hop["routed_um"] for hop in hops]
        routed_text = f"{sum(routed):7.0f}" if all(value is not None for value in routed) else "      -"
        print(f"{name:58} {x:8.1f} {y:7.1f} {manhattan(port_xy, (x, y)):8.0f} {len(hops) - 1:6d} "
              f"{sum(hop['straight_um'] for hop in hops):7.0f} {routed_text}  {median['pin']}")


if __name__ == "__main__":
    main()
