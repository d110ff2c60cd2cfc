#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

SCAN_MASTERS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}
PORT_BUFFER = "sg13g2_buf_1"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


# NETLIST AREA
def netlist_area(netlist, sizes):
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    counts = {}
    tie_outputs = []
    for match in instance.finditer(text):
        master = match.group(1)
        counts[master] = counts.get(master, 0) + 1
        if master in TIE_MASTERS:
            body = text[match.end():text.find(");", match.end())]
            net = re.search(r"\.L_(?:HI|LO)\(([^)]*)\)", body)
            if net:
                tie_outputs.append(net.group(1).strip())

    # Every load of a tie net gets its own tie cell in the floorplan.
    tie_loads = 0
    for net in tie_outputs:
        tie_loads += max(len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1, 0)

    ports = 0
    header = re.search(r"module\s+huallaga_reg\s*\((.*?)\);", text, re.S)
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\])?", text[header.end():], re.M):
        if declaration.group(2):
            ports += abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
        else:
            ports += 1

    def area(master):
        width, height = sizes[master]
        return width * height

    cells = {master: count for master, count in counts.items() if master.startswith("sg13g2_")}
    buffers = sum(count for master, count in cells.items() if master.startswith("sg13g2_buf_"))
    logic_area = sum(area(m) * n for m, n in cells.items() if not m.startswith("sg13g2_buf_"))
    flops = sum(cells.get(master, 0) for master in SCAN_MASTERS)
    scan_area = sum((area(SCAN_MASTERS[m]) - area(m)) * cells.get(m, 0) for m in SCAN_MASTERS)
    tie_area = tie_loads * area("sg13g2_tiehi")
    port_area = ports * area(PORT_BUFFER)
    return {
        "cells": sum(cells.values()),
        "buffers": buffers,
        "flops": flops,
        "tie_loads": tie_loads,
        "ports": ports,
        "logic_area": round(logic_area, 1),
        "scan_area": round(scan_area, 1),
        "tie_area": round(tie_area, 1),
        "port_buffer_area": round(port_area, 1),
        "placed_area": round(logic_area + scan_area + tie_area + port_area, 1),
        "macros": {m: n for m, n in counts.items() if m.startswith("RM_")},
    }


# MACRO BLOCK
def edge_kind(orientation, edge):
    pins_down = orientation == "R0"
    if edge == "bottom":
        return "pins" if pins_down else "back"
    return "back" if pins_down else "pins"


def macro_block(settings, sizes):
    macros = settings["macro"]
    slots = sorted({m["slot"] for m in macros})
    columns = {"left": [], "right": []}
    for macro in macros:
        if macro["orientation"] not in ("R0", "MX"):
            sys.exit(f"floorplan: {macro['role']} has orientation {macro['orientation']}, only R0 and MX are allowed")
        columns[macro["column"]].append(macro)

    column_width = {c: max(sizes[m["master"]][0] for m in ms) for c, ms in columns.items()}
    slot_height = {}
    for slot in slots:
        slot_height[slot] = max(sizes[m["master"]][1] for m in macros if m["slot"] == slot)

    # Gaps follow from the edges that face each other: pins to pins is a channel, backs abut.
    gaps = {}
    for upper, lower in zip(slots, slots[1:]):
        kinds = set()
        for column in columns.values():
            above = [m for m in column if m["slot"] == upper]
            below = [m for m in column if m["slot"] == lower]
            if above and below:
                kinds.add((edge_kind(above[0]["orientation"], "bottom"), edge_kind(below[0]["orientation"], "top")))
        if kinds == {("pins", "pins")}:
            gaps[upper] = settings["channel"]
        elif kinds == {("back", "back")}:
            gaps[upper] = settings["back_gap"]
        else:
            sys.exit(f"floorplan: slots {upper} and {lower} face pins against a back ({sorted(kinds)})")

    width = column_width["left"] + settings["spine"] + column_width["right"]
    height = sum(slot_height.values()) + sum(gaps.values())
    return columns, column_width, slot_height, gaps, width, height


def plan(settings, sizes, area):
    columns, column_width, slot_height, gaps, block_width, block_height = macro_block(settings, sizes)
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in settings["macro"])

    if "core_size" in settings:
        core_width, core_height = settings["core_size"]
    else:
        core_area = (area["placed_area"] + macro_area) / settings["utilization"]
        core_height = snap(math.sqrt(core_area / settings["aspect_ratio"]), ROW_HEIGHT)
        core_width = snap(core_area / core_height, SITE_WIDTH)
    utilization = (area["placed_area"] + macro_area) / (core_width * core_height)
    if utilization > settings["max_utilization"]:
        sys.exit(f"floorplan: utilization {100 * utilization:.2f}% at global placement is over {100 * settings['max_utilization']:.0f}%")
    if core_width < block_width + 2 * settings["min_side_strip"]:
        sys.exit(f"floorplan: core {core_width:.0f} um wide leaves no side strips beside a {block_width:.0f} um macro block")
    if core_height < block_height + settings["top_margin"] + settings["min_band"]:
        sys.exit(f"floorplan: core {core_height:.0f} um high leaves no logic band under a {block_height:.0f} um macro block")

    core_x = settings["die_margin_x"]
    core_y = settings["die_margin_y"]
    die = [0.0, 0.0, round(core_width + 2 * core_x, 3), round(core_height + 2 * core_y, 3)]
    core = [core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)]

    block_x = core_x + snap_down((core_width - block_width) / 2, SITE_WIDTH)
    left_x = block_x
    right_x = core_x + snap(block_x + column_width["left"] + settings["spine"] - core_x, SITE_WIDTH)
    top = core[3] - settings["top_margin"]

    placed = []
    slot_top = top
    for slot in sorted(slot_height):
        for column, macros in columns.items():
            for macro in macros:
                if macro["slot"] != slot:
                    continue
                width, height = sizes[macro["master"]]
                # Each column keeps its macros flush with the spine.
                x = left_x + column_width["left"] - width if column == "left" else right_x
                # Bottoms sit on a row boundary, so that rows are cut cleanly.
                y = core_y + snap_down(slot_top - height - core_y, ROW_HEIGHT)
                placed.append({
                    "role": macro["role"],
                    "slot": macro["slot"],
                    "pattern": macro["pattern"],
                    "master": macro["master"],
                    "orientation": macro["orientation"],
                    "box": [snap(x, GRID), snap(y, GRID), snap(x + width, GRID), snap(y + height, GRID)],
                    "pin_edge": "bottom" if macro["orientation"] == "R0" else "top",
                })
        slot_top = min(m["box"][1] for m in placed if m["slot"] == slot)
        slot_top -= gaps.get(slot, 0.0)

    # Hard keep-outs on pin edges and between backs, partial blockages in channels and spine.
    keepout = settings["pin_keepout"]
    hard = []
    for macro in placed:
        x0, y0, x1, y1 = macro["box"]
        if macro["pin_edge"] == "bottom":
            hard.append([x0, round(y0 - keepout, 3), x1, y0])
        else:
            hard.append([x0, y1, x1, round(y1 + keepout, 3)])
    block_left = left_x
    block_right = round(right_x + column_width["right"], 3)
    partial = []
    slots = sorted(slot_height)
    for upper, lower in zip(slots, slots[1:]):
        gap_top = min(m["box"][1] for m in placed if m["slot"] == upper)
        gap_bottom = max(m["box"][3] for m in placed if m["slot"] == lower)
        if gaps[upper] == settings["channel"]:
            partial.append({"box": [block_left, round(gap_bottom + keepout, 3), block_right, round(gap_top - keepout, 3)],
                            "density": settings["channel_density"], "name": f"channel_{upper}"})
        else:
            hard.append([block_left, round(gap_bottom, 3), block_right, round(gap_top, 3)])
    lowest = min(m["box"][1] for m in placed)
    spine = [round(left_x + column_width["left"], 3), lowest, right_x, top]
    partial.append({"box": spine, "density": settings["spine_density"], "name": "spine"})

    band_top = round(lowest - keepout, 3)
    band = [core[0], core[1], core[2], band_top]

    return {
        "die": die,
        "core": core,
        "macro_block": [block_left, lowest, block_right, top],
        "band": band,
        "spine": spine,
        "macros": placed,
        "hard_blockages": hard,
        "partial_blockages": partial,
        "pins": settings["pins"],
        "routing": settings["routing"],
        "utilization": settings["utilization"],
        "area": area,
        "macro_area": round(macro_area, 1),
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_text(layout):
    lines = ["# Generated by flow/floorplan.py from flow/floorplan.toml and the synthesized netlist.", ""]
    lines.append(f"set floorplan_core {tcl_list(layout['core'])}")
    lines.append(f"set floorplan_band {tcl_list(layout['band'])}")
    lines.append(f"set floorplan_spine {tcl_list(layout['spine'])}")
    lines.append(f"set floorplan_macro_block {tcl_list(layout['macro_block'])}")
    lines.append("set floorplan_macros {")
    for macro in layout["macros"]:
        lines.append(f"  {{{macro['role']} {{{macro['pattern']}}} {macro['master']} {macro['orientation']} {tcl_list(macro['box'])}}}")
    lines.append("}")
    lines.append("set floorplan_hard_blockages {")
    for box in layout["hard_blockages"]:
        lines.append(f"  {tcl_list(box)}")
    lines.append("}")
    lines.append("set floorplan_partial_blockages {")
    for blockage in layout["partial_blockages"]:
        lines.append(f"  {{{blockage['name']} {blockage['density']} {tcl_list(blockage['box'])}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for group in layout["pins"]:
        lines.append(f"  {{{group['side']} {group['layer']} {{{' '.join(group['names'])}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    sizes = lef_sizes(args.lef)
    area = netlist_area(args.netlist, sizes)
    layout = plan(settings, sizes, area)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = layout["die"], layout["core"]
    # Files keep their dates while their contents stay, so that make redoes the
    # floorplan only when the plan has changed.
    write_if_changed(out / "floorplan.mk",
                     "# Generated by flow/floorplan.py\n"
                     f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
                     f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")
    write_if_changed(out / "floorplan.tcl", tcl_text(layout))
    write_if_changed(out / "floorplan.json", json.dumps(layout, indent=2) + "\n")

    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"floorplan: {area['cells']} cells ({area['buffers']} buffers), {area['flops']} flip-flops, "
          f"{area['tie_loads']} tie loads, {area['ports']} ports")
    print(f"floorplan: placed area {area['placed_area']:.0f} um2 (logic {area['logic_area']:.0f}, scan {area['scan_area']:.0f}, "
          f"ties {area['tie_area']:.0f}, port buffers {area['port_buffer_area']:.0f}), macros {layout['macro_area']:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, band {layout['band'][3] - layout['band'][1]:.1f} um high")


if __name__ == "__main__":
    main()
