#!/usr/bin/env python3
"""Worst arcs of the block's timing models, as the table of the chip
integration notes gives them.

Reads the Liberty models that make handoff writes (one file per corner) and
prints, for each group of ports, the worst setup and hold constraint or the
worst clock-to-output delay at the output load given, and the clock tree's
insertion range. Output delays are read at the load of the tables' index
that equals the load given. Where a table's index lacks that point (the
model writer scales the index of a port with a stronger driver), the value
is interpolated linearly between the two index points around the load, and
the tables so read are named on standard error. A load outside a table's
index is an error, as is a group with no arc, so that a changed model cannot
print a short table.

    python3 scripts/model_arcs.py --views build/handoff/huallaga_reg
"""
import argparse
import fnmatch
import re
import sys

# Tables read between index points: (pin, table, lower point, upper point)
INTERPOLATED = []

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]

# Rows: label, ports (patterns), related clock, kind
ROWS = [
    ("``cam_*`` setup / hold", ["cam_*"], "clk", "check"),
    ("``ref_*`` setup / hold", ["ref_*"], "clk", "check"),
    ("``reg_*`` setup / hold (``reg_clk``)", ["reg_*"], "reg_clk", "check"),
    ("``align_*``, ``segment_*`` clock-to-output", ["align_*", "segment_*"], "clk", "output"),
    ("``ref_ready`` clock-to-output", ["ref_ready"], "clk", "output"),
    ("``reg_ack``, ``reg_rdata`` clock-to-output (``reg_clk``)", ["reg_ack", "reg_rdata*"], "reg_clk", "output"),
]


def groups(text, keyword):
    """Yield (argument, body) of each top-level 'keyword(...) { ... }' in text."""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces after %s(%s)" % (keyword, match.group(1)))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def numbers(string):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", string)]


def table_value(body, table, load, pin):
    """The value of a scalar table, or of a one-index table at the load given."""
    for _, inner in groups(body, table):
        values = re.search(r"values\s*\(([^)]*)\)", inner)
        if not values:
            raise ValueError("%s without values" % table)
        data = numbers(values.group(1))
        index = re.search(r"index_1\s*\(([^)]*)\)", inner)
        if not index:
            if len(data) != 1:
                raise ValueError("%s: %d values and no index" % (table, len(data)))
            return data[0]
        points = numbers(index.group(1))
        if len(points) != len(data):
            raise ValueError("%s: %d index points and %d values" % (table, len(points), len(data)))
        matches = [i for i, point in enumerate(points) if abs(point - load) < 1e-9]
        if matches:
            return data[matches[0]]
        for i in range(len(points) - 1):
            if points[i] < load < points[i + 1]:
                INTERPOLATED.append((pin, table, points[i], points[i + 1]))
                share = (load - points[i]) / (points[i + 1] - points[i])
                return data[i] + share * (data[i + 1] - data[i])
        raise ValueError("%s: the load %g pF lies outside the index %g to %g pF"
                         % (table, load, points[0], points[-1]))
    return None


def read_model(path, load):
    """Pins with their timing groups: {pin: [(related, type, {table: value})]}."""
    text = open(path).read()
    pins = {}
    for name, body in groups(text, "pin"):
        arcs = []
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
            values = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                value = table_value(timing, table, load, name)
                if value is not None:
                    values[table] = value
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, values))
        pins[name] = (re.search(r"direction\s*:\s*(\w+)", body).group(1), arcs)
    return pins


def corner_figures(pins):
    figures = {}
    tree = [arc for arc in pins.get("clk", ("", []))[1] if arc[1] in ("min_clock_tree_path", "max_clock_tree_path")]
    low = [min(arc[2].values()) for arc in tree if arc[1] == "min_clock_tree_path"]
    high = [max(arc[2].values()) for arc in tree if arc[1] == "max_clock_tree_path"]
    if not low or not high:
        raise ValueError("clk has no clock tree path arcs")
    figures["``clk`` insertion, min to max"] = "%.3f to %.3f" % (min(low), max(high))
    for label, patterns, clock, kind in ROWS:
        chosen = [name for name, (direction, _) in pins.items()
                  if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)
                  and direction == ("input" if kind == "check" else "output")
                  and name not in ("clk", "reg_clk")]
        setup, hold, delay = [], [], []
        for name in chosen:
            for related, timing_type, values in pins[name][1]:
                if related != clock or not values:
                    continue
                if timing_type == "setup_rising":
                    setup.append(max(values.values()))
                elif timing_type == "hold_rising":
                    hold.append(max(values.values()))
                elif timing_type == "rising_edge":
                    delay.append(max(values.values()))
        if kind == "check":
            if not setup or not hold:
                raise ValueError("%s: no setup or hold arc to %s" % (label, clock))
            figures[label] = "%.3f / %.3f" % (max(setup), max(hold))
        else:
            if not delay:
                raise ValueError("%s: no clock-to-output arc from %s" % (label, clock))
            figures[label] = "%.3f" % max(delay)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--views", required=True, help="a level's folder under build/handoff")
    parser.add_argument("--load", type=float, default=0.0234, help="output load, pF (default 0.0234)")
    arguments = parser.parse_args()
    columns = []
    for label, corner in CORNERS:
        path = "%s/lib/huallaga_reg_%s.lib" % (arguments.views, corner)
        try:
            columns.append(corner_figures(read_model(path, arguments.load)))
        except (OSError, ValueError, AttributeError) as error:
            print("model arcs: FAIL: %s: %s" % (path, error), file=sys.stderr)
            return 1
        pins = sorted({pin for pin, _, _, _ in INTERPOLATED})
        if pins:
            print("model arcs: %s: %d tables of %s read between index points %s pF"
                  % (corner, len(INTERPOLATED), ", ".join(pins),
                     ", ".join(sorted({"%g and %g" % (low, high) for _, _, low, high in INTERPOLATED}))),
                  file=sys.stderr)
        INTERPOLATED.clear()
    print("   * - Arc")
    for label, _ in CORNERS:
        print("     - %s" % label)
    for row in columns[0]:
        print("   * - %s" % row)
        for column in columns:
            print("     - %s" % column[row])
    return 0


if __name__ == "__main__":
    sys.exit(main())
