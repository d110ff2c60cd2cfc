#!/usr/bin/env python3

import argparse
import bisect
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW = "build/flow"
RESULTS = f"{FLOW}/results/ihp-sg13g2/huallaga_reg/main"
OBJECTS = f"{FLOW}/objects/ihp-sg13g2/huallaga_reg/main"
CORNERS = ("slow", "fast")

DELAY_GATES = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
BANNED = DELAY_GATES + ("sg13g2_a21oi_1",)

# TARGETS
BAND_DENSITY_PCT = 70.0
SKEW_NS = 0.150
ECO_SHARE_PCT = 6.0
# The worst SRAM input hold at the slow corner is 1.05 ns, plus 0.05 ns of
# uncertainty, against about 0.33 ns of early clock-to-output, so 0.8 ns of
# advance meets it with no hold buffer. At 0.6 ns the worst pins need about
# 0.2 ns (two sg13g2_buf_1), which the hold repair can still give. Above
# 1.0 ns the SRAM address and write-data paths lose more than 0.2 ns of their
# planned setup budget to the early capture.
ADVANCE_NS = (0.6, 1.0)


class Failure(Exception):
    pass


# LIBERTY DELAYS
def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure("unterminated Liberty group")


def liberty_cell(text, name):
    match = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
    if not match:
        raise Failure(f"{name} is not in the Liberty file")
    return liberty_group(text, match.start() + 1)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def liberty_table(body, kind):
    match = re.search(kind + r"\s*\(\s*\w*\s*\)\s*\{", body)
    if not match:
        raise Failure(f"no {kind} table")
    group = liberty_group(body, match.start())
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", group).group(1))
    values = numbers(" ".join(re.findall(r"\"([^\"]*)\"", group[group.index("values"):])))
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, x = segment(slews, slew)
    column, y = segment(loads, load)
    return (rows[row][column] * (1 - x) * (1 - y) + rows[row + 1][column] * x * (1 - y)
            + rows[row][column + 1] * (1 - x) * y + rows[row + 1][column + 1] * x * y)


def input_capacitance(body):
    match = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
    if not match:
        raise Failure("no input capacitance on pin A")
    return float(match.group(1))


def replacement_buffers(liberty):
    """Buffers in series that match each delay gate, at the slow corner.

    Every stage is taken as driven by and driving the smallest buffer, so the
    load is that buffer's input capacitance and the input slew is its own
    output slew at that load. Delays are the mean of rise and fall, and the
    count is rounded up, so that the chain never holds less than the gate."""
    text = Path(liberty).read_text()
    buffers = {}
    for name in re.findall(r"\n\s*cell\s*\(\s*\"?(sg13g2_buf_\d+)\"?\s*\)", text):
        area = re.search(r"area\s*:\s*([0-9.]+)", liberty_cell(text, name))
        buffers[name] = float(area.group(1))
    if not buffers:
        raise Failure("no buffer in the Liberty file")
    smallest = min(buffers, key=buffers.get)

    def delays(name):
        body = liberty_cell(text, name)
        return {kind: liberty_table(body, kind)
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    buffer = delays(smallest)
    load = input_capacitance(liberty_cell(text, smallest))
    slew = 0.05
    for _ in range(20):
        slew = (lookup(buffer["rise_transition"], slew, load) + lookup(buffer["fall_transition"], slew, load)) / 2
    stage = (lookup(buffer["cell_rise"], slew, load) + lookup(buffer["cell_fall"], slew, load)) / 2
    gates = {}
    for name in DELAY_GATES:
        gate = delays(name)
        delay = (lookup(gate["cell_rise"], slew, load) + lookup(gate["cell_fall"], slew, load)) / 2
        gates[name] = {"delay_ns": delay, "buffers": math.ceil(delay / stage - 1e-6)}
    return {"buffer": smallest, "buffer_delay_ns": stage, "slew_ns": slew, "load_pf": load, "gates": gates}


# MEASUREMENT
def measure(args, corner, out):
    stem = Path(args.odb).stem
    facts = out / f"figures_{stem}_{corner}.json"
    log = out / f"figures_{stem}_{corner}.log"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ, HREG_MODE="func", FIGURES_ODB=args.odb, FIGURES_CORNER=corner,
                       FIGURES_FLOORPLAN=args.floorplan, FIGURES_JSON=str(facts), FIGURES_SDC=args.sdc or "")
    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), "scripts/figures.tcl"]
    with log.open("w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not facts.exists():
        errors = [line for line in log.read_text().splitlines() if re.match(r"(Error|\[ERROR)", line)]
        raise Failure(f"the {corner} session failed (exit {result.returncode}, log {log})"
                      + (f": {errors[-1]}" if errors else ", no figures written"))
    return json.loads(facts.read_text())


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Floorplan, clock and ECO figures of a huallaga_reg database.")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--sdc", help="constraints to read instead of constraints/huallaga_reg.sdc in mode func")
    parser.add_argument("--floorplan", default=f"{OBJECTS}/floorplan.json")
    parser.add_argument("--out", default="build/figures")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / f"figures_{Path(args.odb).stem}.txt"
    lines = []
    checks = []

    def check(passed, text):
        checks.append(f"{'PASS' if passed else 'FAIL'}  {text}")

    try:
        for path in (args.odb, args.floorplan, args.sdc):
            if path and not Path(path).is_file():
                raise Failure(f"{path} does not exist")
        liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
        eco = replacement_buffers(liberty)
        corners = {corner: measure(args, corner, out) for corner in CORNERS}
        slow = corners["slow"]

        lines.append(f"database     {slow['database']}")
        lines.append(f"constraints  {slow['constraints']}, mode {slow['mode']}, one corner per session")
        lines.append(f"parasitics   {slow['parasitics']}")
        lines.append(f"clock tree   {'built' if slow['clock_tree'] else 'not built, clocks ideal'}")
        lines.append("")

        # AREA
        lines.append(f"utilization   {slow['utilization_pct']:6.2f} %   cells {slow['cell_area_um2']:,.0f} um2 "
                     f"+ macros {slow['macro_area_um2']:,.0f} um2 over core {slow['core_area_um2']:,.0f} um2")
        lines.append(f"band density  {slow['band_density_pct']:6.2f} %   cells {slow['band_cell_area_um2']:,.0f} um2 "
                     f"over free band {slow['band_free_um2']:,.0f} um2")
        if slow["clock_tree"]:
            check(slow["band_density_pct"] <= BAND_DENSITY_PCT,
                  f"band density {slow['band_density_pct']:.2f} % after the clock tree, at most {BAND_DENSITY_PCT:.0f} %")
        else:
            checks.append(f"OPEN  band density {slow['band_density_pct']:.2f} % before the clock tree, "
                          f"limit {BAND_DENSITY_PCT:.0f} % applies after it")
        lines.append("")

        # CLOCKS
        lines.append(f"{'clock':8} {'corner':6} {'flops':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
                     f" {'SRAM':>5} {'SRAM mean':>9} {'advance':>8}   (ns)")
        for name in slow["clocks"]:
            for corner in CORNERS:
                clock = corners[corner]["clocks"].get(name)
                if clock is None:
                    raise Failure(f"clock {name} is missing at the {corner} corner")
                flops = clock["flops"]
                srams = clock["sram_clock_pins"]
                if flops["pins"] == 0:
                    raise Failure(f"clock {name} reaches no flip-flop at the {corner} corner")
                if "mean_ns" not in flops:
                    lines.append(f"{name:8} {corner:6} {flops['pins']:6d}   ideal, no clock tree"
                                 f"{'':14} {srams['pins']:5d}")
                    continue
                advance = ""
                if "mean_ns" in srams:
                    clock["advance_ns"] = flops["mean_ns"] - srams["mean_ns"]
                    advance = f"{srams['mean_ns']:9.3f} {clock['advance_ns']:8.3f}"
                lines.append(f"{name:8} {corner:6} {flops['pins']:6d} {flops['min_ns']:7.3f} {flops['mean_ns']:7.3f}"
                             f" {flops['max_ns']:7.3f} {flops['spread_ns']:7.3f} {srams['pins']:5d} {advance}")
            clock = slow["clocks"][name]
            if "mean_ns" not in clock["flops"]:
                check(False, f"{name} flip-flop skew not measured: ideal clock, no tree in this database")
                if clock["sram_clock_pins"]["pins"]:
                    check(False, f"{name} SRAM clock advance not measured: ideal clock")
                continue
            untimed = clock["flops"]["pins"] - clock["flops"]["timed"]
            if untimed:
                check(False, f"{untimed} {name} flip-flop clock pins have no arrival")
            skew = clock["flops"]["spread_ns"]
            check(skew <= SKEW_NS, f"{name} flip-flop skew {skew * 1000:.0f} ps at the slow corner, "
                                   f"at most {SKEW_NS * 1000:.0f} ps")
            if "advance_ns" in clock:
                low, high = ADVANCE_NS
                check(low <= clock["advance_ns"] <= high,
                      f"{name} SRAM clock advance {clock['advance_ns']:.3f} ns at the slow corner, "
                      f"{low:.1f} to {high:.1f} ns")
            elif clock["sram_clock_pins"]["pins"]:
                check(False, f"{name} SRAM clock pins have no arrival")
        clocked = sum(clock["sram_clock_pins"]["pins"] for clock in slow["clocks"].values())
        if clocked != slow["sram_clock_pins"]:
            check(False, f"{slow['sram_clock_pins'] - clocked} of {slow['sram_clock_pins']} SRAM clock pins "
                         f"are reached by no clock")
        if slow["register_pins_unclocked"] or slow["register_pins_multiclock"]:
            lines.append(f"register clock pins left out: {slow['register_pins_unclocked']} with no clock, "
                         f"{slow['register_pins_multiclock']} with several")
        lines.append("")

        # BANNED CELLS AND ECO COST
        lines.append(f"{'banned cell':22} {'count':>6} {'delay':>7} {'buffers':>8} {'changes':>8}")
        changes = 0
        for name in BANNED:
            count = slow["banned"][name]
            if name in eco["gates"]:
                gate = eco["gates"][name]
                each = 1 + gate["buffers"]
                lines.append(f"{name:22} {count:6d} {gate['delay_ns']:7.3f} {gate['buffers']:8d} {count * each:8d}")
            else:
                each = 1
                lines.append(f"{name:22} {count:6d} {'':7} {'':8} {count:8d}")
            changes += count * each
        share = 100.0 * changes / slow["instances"]
        lines.append(f"Replacement buffers are {eco['buffer']} ({eco['buffer_delay_ns']:.3f} ns each at the slow "
                     f"corner, {eco['slew_ns'] * 1000:.0f} ps input slew, {eco['load_pf'] * 1000:.2f} fF load), "
                     f"as many as reach the gate's delay.")
        lines.append(f"ECO cost      {changes} changes of {slow['instances']} instances "
                     f"(fill cells left out) = {share:.2f} %")
        check(share < ECO_SHARE_PCT, f"ECO cost {share:.2f} % of instances, under {ECO_SHARE_PCT:.0f} %")
        facts = {"corners": corners, "eco": eco, "eco_changes": changes, "eco_share_pct": share}
    except Failure as failure:
        check(False, str(failure))
        facts = {"error": str(failure)}

    passed = all(line.startswith("PASS") for line in checks)
    lines.append("")
    lines.extend(checks)
    lines.append(f"figures: {'PASS' if passed else 'FAIL'}")
    facts["checks"] = checks
    facts["passed"] = passed
    report.write_text("\n".join(lines) + "\n")
    (out / f"figures_{Path(args.odb).stem}.json").write_text(json.dumps(facts, indent=2) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
