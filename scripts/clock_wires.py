#!/usr/bin/env python3
import argparse
import re
import statistics
from collections import defaultdict

from clock_tree import KINDS, ClockTree, centre, fail, load_wires, manhattan

CAP_UNITS_PF = {"PF": 1.0, "FF": 1e-3}


# SPEF TOTALS
# The total capacitance of every net (*D_NET), in pF, keyed by the net's name
# without escapes.
def spef_totals(path):
    names = {}
    totals = {}
    scale = None
    mapping = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in CAP_UNITS_PF:
                    fail(f"{path}: unknown capacitance unit {unit}")
                scale = float(value) * CAP_UNITS_PF[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith("*D_NET"):
                mapping = False
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    fail(f"{path}: cannot read '{line.strip()}'")
                name = names.get(fields[1], fields[1])
                totals[name.replace("\\", "")] = float(fields[2]) * scale
            elif mapping and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif fields:
                    mapping = False
    if not totals:
        fail(f"{path} holds no *D_NET")
    return totals


def clock_wire_cap(layer_rc):
    try:
        text = open(layer_rc).read()
    except OSError as error:
        fail(f"cannot read {layer_rc}: {error}")
    match = re.search(r"^set_wire_rc -clock -resistance \S+ -capacitance (\S+)", text, re.M)
    if not match:
        fail(f"{layer_rc} sets no clock wire capacitance")
    return float(match.group(1))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="routed clock wires against the placement estimate")
    parser.add_argument("--wires", required=True, help="clock wires of a routed database (scripts/clock_wires.tcl)")
    parser.add_argument("--estimate", required=True, help="SPEF of the placement estimate on the same database")
    parser.add_argument("--extracted", help="extracted SPEF of the same corner")
    parser.add_argument("--layer-rc", default="flow/layer_rc.tcl")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of routed wire")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    tree = ClockTree(load_wires(args.wires))
    unrouted = [name for name in tree.order if tree.nets[name]["routed_um"] is None]
    if unrouted:
        fail(f"{len(unrouted)} clock nets have no wire, e.g. {unrouted[0]}: the database is not routed")
    per_um = clock_wire_cap(args.layer_rc)
    estimated = spef_totals(args.estimate)
    extracted = spef_totals(args.extracted) if args.extracted else {}

    # NETS
    nets = []
    for name in tree.order:
        key = name.replace("\\", "")
        if key not in estimated:
            fail(f"{name} is not in {args.estimate}")
        if args.extracted and key not in extracted:
            fail(f"{name} is not in {args.extracted}")
        routed = tree.nets[name]["routed_um"]
        steiner = estimated[key] / per_um
        start = centre(tree.nets[name]["driver"]["box"])
        farthest = max((centre(load["box"]) for load in tree.nets[name]["loads"]),
                       key=lambda point: manhattan(start, point), default=start)
        nets.append({"net": name, "kind": tree.kind[name], "routed": routed, "steiner": steiner,
                     "ratio": routed / steiner if steiner > 0 else float("inf"),
                     "estimated_ff": estimated[key] * 1000, "extracted_ff": extracted.get(key, 0.0) * 1000,
                     "loads": len(tree.nets[name]["loads"]), "start": start, "farthest": farthest})
    long_nets = [net for net in nets if net["routed"] > args.min_length]
    if not long_nets:
        fail(f"no clock net is longer than {args.min_length:.0f} um")

    print(f"database {tree.database}, {len(nets)} clock nets")
    print(f"placement estimate {args.estimate}")
    print(f"extracted {args.extracted or 'not given'}")
    print(f"Steiner length = estimated wire capacitance / {per_um * 1000:.3f} fF/um (set_wire_rc -clock)")
    others = [f"{load['name']} ({load['master']})" for name in tree.order for load in tree.nets[name]["loads"]
              if load["kind"] == "other"]
    if others:
        print(f"loads that are neither tree cells nor clock pins: {len(others)}, " + ", ".join(others[:5]))
    print()

    # SUMMARY BY KIND
    print(f"clock nets over {args.min_length:.0f} um routed")
    header = (f"{'kind':12} {'nets':>5} {'routed um':>10} {'Steiner um':>10} {'ratio':>6} "
              f"{'median':>6} {'p90':>6} {'max':>6}")
    if extracted:
        header += f" {'est. fF':>9} {'extr. fF':>9} {'ratio':>6}"
    print(header)
    kinds = defaultdict(list)
    for net in long_nets:
        kinds[net["kind"]].append(net)
    for kind in KINDS + ("all",):
        members = long_nets if kind == "all" else kinds.get(kind, [])
        if not members:
            continue
        routed = sum(net["routed"] for net in members)
        steiner = sum(net["steiner"] for net in members)
        ratios = [net["ratio"] for net in members]
        line = (f"{kind:12} {len(members):5d} {routed:10.0f} {steiner:10.0f} {routed / steiner:6.2f} "
                f"{statistics.median(ratios):6.2f} {percentile(ratios, 0.9):6.2f} {max(ratios):6.2f}")
        if extracted:
            estimate = sum(net["estimated_ff"] for net in members)
            extract = sum(net["extracted_ff"] for net in members)
            line += f" {estimate:9.1f} {extract:9.1f} {extract / estimate:6.2f}"
        print(line)

    def table(title, members):
        print()
        print(title)
        line = f"{'net':58} {'kind':11} {'loads':>5} {'routed':>7} {'Steiner':>7} {'ratio':>6}"
        if extracted:
            line += f" {'est. fF':>8} {'extr. fF':>8}"
        print(line + "  driver x, y and farthest load x, y")
        for net in members:
            line = (f"{net['net']:58} {net['kind']:11} {net['loads']:5d} {net['routed']:7.0f} "
                    f"{net['steiner']:7.0f} {net['ratio']:6.2f}")
            if extracted:
                line += f" {net['estimated_ff']:8.1f} {net['extracted_ff']:8.1f}"
            print(line + "  {:.0f}, {:.0f} to {:.0f}, {:.0f}".format(*net["start"], *net["farthest"]))

    table(f"the {args.worst} nets with the most routed length over the estimate (um)",
          sorted(long_nets, key=lambda net: net["steiner"] - net["routed"])[:args.worst])
    table("SRAM column branch nets (hreg_sram_clock_*)",
          [net for net in nets if net["net"].startswith("hreg_sram_clock_")])


if __name__ == "__main__":
    main()
