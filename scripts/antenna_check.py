#!/usr/bin/env python3
"""Antenna ratios of a GDS under a strict reading of the kit's antenna rules.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
takes a gate as protected on every metal once any diode or driver joins its
net on any layer. This check writes a run-time copy of that deck in which a
diode or a driver protects a gate only from the metal that joins it to the
gate upward, and in which the lower limit without a diode (Ant.b, 200) applies
throughout. The copy is written under --work, never into the repository.

Every marker is listed: the gate polygon, the instance that holds it (from
--odb, where given), the worst cumulative ratio and the lowest metal at which it passes the limit.
The check fails on any Ant.b ratio above --stand (220: under this strict
reading a ratio up to 220 against the limit of 200 may stand), on any marker
of another rule, on a deck whose text did not
take the three changes, on a run of KLayout that did not finish, and on a
report that it cannot read.

    python3 scripts/antenna_check.py --gds GDS --top huallaga_reg --work DIR
        [--odb ODB] [--threads N]

--sample DIR writes two small GDS files for the check's own test: bad.gds, a
gate under 150 um2 of Metal1 with no diode (ratio 371), and good.gds, the same
gate with an n+ diode joined on Metal1.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

LIMIT = 200.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUM_TAG = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
           "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
           "TopMetal2": "sum_m1_tm2"}
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, out):
    """The kit's deck with a diode counted only from the metal that joins it."""
    text = kit_deck.read_text()
    deck_dir = str(kit_deck.parent)
    changes = [
        # No gate is taken as protected as a whole, so Ant.b's limit applies to all.
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # Each layer's ratio also sees the diffusion joined up to that layer ...
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # ... and counts no metal of a layer at which a diode or driver is joined.
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        # The copy lives elsewhere, so it finds the kit's rule values by path.
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck took the change {pattern!r} {count} times, not once")
    out.write_text(text)


def run_deck(deck, gds, top, report, log, threads):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} (log {log})")
    if LAST_RULE not in Path(log).read_text():
        fail(f"klayout did not reach the last rule (log {log})")
    if not report.exists():
        fail(f"klayout wrote no report {report}")


def read_markers(report):
    """(category, polygon text, {tag: value}) for each item of the report."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"the report {report} is not readable: {error}")
    items = root.find("items")
    if items is None:
        fail(f"the report {report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                polygon = text.split(": ", 1)[1]
            else:
                fail(f"the report {report} has a value that this check cannot read: {text!r}")
        if not category or polygon is None:
            fail(f"the report {report} has an item without a category or a shape")
        markers.append((category, polygon, values))
    return markers


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def locate(points, odb, work):
    """The instance whose outline holds each point, read from the database."""
    if not points:
        return {}
    point_file = work / "points.txt"
    point_file.write_text("".join(f"{x} {y}\n" for x, y in points))
    script = work / "locate.tcl"
    script.write_text(
        "read_db $::env(LOCATE_ODB)\n"
        "set block [ord::get_db_block]\n"
        "set dbu [$block getDbUnitsPerMicron]\n"
        "set handle [open $::env(LOCATE_POINTS)]\n"
        "while {[gets $handle line] >= 0} {\n"
        "  lassign $line x y\n"
        "  set px [expr {round($x * $dbu)}]\n"
        "  set py [expr {round($y * $dbu)}]\n"
        "  set found {}\n"
        "  foreach inst [$block getInsts] {\n"
        "    set box [$inst getBBox]\n"
        "    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {\n"
        "      lappend found \"[$inst getName] ([[$inst getMaster] getName])\"\n"
        "    }\n"
        "  }\n"
        "  puts \"LOCATED $x $y [join $found {, }]\"\n"
        "}\n"
        "close $handle\n")
    env = dict(os.environ, LOCATE_ODB=str(odb), LOCATE_POINTS=str(point_file))
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], env=env,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"openroad could not locate the markers in {odb}")
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("LOCATED "):
            parts = line.split(" ", 3)
            found[(float(parts[1]), float(parts[2]))] = parts[3] if len(parts) > 3 and parts[3] else "no instance"
    if len(found) != len(set(points)):
        fail("openroad did not locate every marker")
    return found


def write_samples(folder):
    import klayout.db as db
    folder.mkdir(parents=True, exist_ok=True)
    for name, with_diode in (("bad", False), ("good", True)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("antenna_sample")

        def box(layer, x0, y0, x1, y1):
            top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))
        box(1, 0, 0, 1, 2)            # Activ
        box(5, 0.4, -0.5, 0.6, 2.5)   # GatPoly across it: a 0.4 um2 gate
        box(5, 0.3, 2.5, 0.7, 2.9)    # poly landing
        box(6, 0.42, 2.62, 0.58, 2.78)  # Cont
        box(8, 0.2, 2.5, 20, 10)      # Metal1, 148.5 um2
        if with_diode:
            box(1, 10, 4, 12, 6)      # n+ Activ, 4 um2, outside any NWell
            box(6, 10.92, 4.92, 11.08, 5.08)
        layout.write(str(folder / f"{name}.gds"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--odb")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--sample")
    args = parser.parse_args()
    if args.sample:
        write_samples(Path(args.sample))
        return
    if not (args.gds and args.top and args.work):
        parser.error("--gds, --top and --work are needed")
    gds = Path(args.gds).resolve()
    if not gds.exists():
        fail(f"no GDS {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.exists():
        fail(f"no antenna deck {kit_deck}")
    # KLayout reads relative paths of -rd values from the deck's folder
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict.drc"
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    if report.exists():
        report.unlink()
    strict_deck(kit_deck, deck)
    run_deck(deck, gds, args.top, report, log, args.threads)
    markers = read_markers(report)

    # The worst cumulative metal ratio of each gate, and every other marker
    gates = {}
    others = []
    for category, polygon, values in markers:
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match and match.group(1) in SUM_TAG:
            tag = SUM_TAG[match.group(1)]
            if tag not in values:
                fail(f"a {category} marker has no value {tag}")
            ratio = values[tag]
            first, worst = gates.get(polygon, (match.group(1), ratio))
            if METALS.index(match.group(1)) < METALS.index(first):
                first = match.group(1)
            gates[polygon] = (first, max(worst, ratio))
        else:
            others.append((category, polygon))

    places = {}
    if args.odb and (gates or others):
        points = [centre(p) for p in list(gates) + [p for _, p in others]]
        places = locate(points, Path(args.odb), work)

    def where(polygon):
        x, y = centre(polygon)
        return f"({x:.3f}, {y:.3f}) {places.get((x, y), '')}".rstrip()

    over = 0
    for polygon, (layer, ratio) in sorted(gates.items(), key=lambda kv: -kv[1][1]):
        verdict = "over" if ratio > args.stand else "stands"
        over += ratio > args.stand
        print(f"antenna: gate {where(polygon)}: {ratio:.1f} against {LIMIT:g}, above it from {layer} ({verdict})")
    for category, polygon in others:
        print(f"antenna: {category} at {where(polygon)}")
    print(f"antenna: {len(markers)} markers in {report}: {len(gates)} gates above {LIMIT:g}, "
          f"{over} of them above {args.stand:g}; {len(others)} markers of other rules")
    if over or others:
        fail(f"{over} gates above {args.stand:g} and {len(others)} markers of other rules")
    print(f"antenna: PASS ({gds})")


if __name__ == "__main__":
    main()
