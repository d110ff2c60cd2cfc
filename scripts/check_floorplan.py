#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.02
BAND_DENSITY_CEILING_PCT = 70.0
PARTIAL_TOLERANCE_PCT = 5.0
ORIENTATIONS = {
    "bank0": "R0", "bank1": "R0", "bank2": "R0", "bank3": "R0",
    "bank4": "MX", "bank5": "MX", "bank6": "MX", "bank7": "MX",
    "field_store": "R0", "scan_delay": "R0",
}
PIN_SIDES = [
    (["clk", "rst_n", "cam_*"], "west", "Metal3"),
    (["ref_*"], "north", "Metal2"),
    (["align_*", "segment_*"], "east", "Metal3"),
    (["reg_*", "scan_*", "test_mode"], "south", "Metal2"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
CHAIN_BALANCE = 0.02


class Checks:
    def __init__(self):
        self.count = 0
        self.failures = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)


def side_of(name):
    for patterns, side, layer in PIN_SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side, layer
    return None, None


def config_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# SETTINGS AGAINST TARGETS
def check_settings(checks, settings, config):
    checks.expect(settings["utilization"] == UTILIZATION,
                  f"settings: utilization {settings['utilization']} is not {UTILIZATION}")
    checks.expect(settings["aspect_ratio"] == ASPECT_RATIO,
                  f"settings: aspect ratio {settings['aspect_ratio']} is not {ASPECT_RATIO}")

    roles = {macro["role"]: macro for macro in settings["macro"]}
    checks.expect(sorted(roles) == sorted(ORIENTATIONS),
                  f"settings: macro roles {sorted(roles)} differ from {sorted(ORIENTATIONS)}")
    for role, orientation in ORIENTATIONS.items():
        if role in roles:
            found = roles[role]["orientation"]
            checks.expect(found in ("R0", "MX"), f"settings: {role} has orientation {found}, only R0 and MX are allowed")
            checks.expect(found == orientation, f"settings: {role} is {found}, its pins must face the way {orientation} gives")

    for group in settings["pins"]:
        for name in group["names"]:
            side, layer = side_of(name)
            checks.expect((side, layer) == (group["side"], group["layer"]),
                          f"settings: pins {name} on {group['side']} {group['layer']}, target {side} {layer}")

    routing = settings["routing"]
    checks.expect(routing["max_signal_layer"] == SIGNAL_LAYERS[-1],
                  f"settings: top signal layer {routing['max_signal_layer']}, target {SIGNAL_LAYERS[-1]}")
    checks.expect(routing["supply_pin_layer"] == SUPPLY_PIN_LAYER,
                  f"settings: supply pins on {routing['supply_pin_layer']}, target {SUPPLY_PIN_LAYER}")
    checks.expect(config.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                  f"config.mk: MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, target {SIGNAL_LAYERS[-1]}")
    checks.expect(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                  f"config.mk: MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')} is no signal layer")


# PLAN AGAINST SETTINGS
def check_plan(checks, settings, plan):
    roles = {macro["role"]: macro for macro in settings["macro"]}
    for macro in plan["macros"]:
        wanted = roles.get(macro["role"], {}).get("orientation")
        checks.expect(macro["orientation"] == wanted,
                      f"plan: {macro['role']} is {macro['orientation']}, settings give {wanted}")
        x0, y0, x1, y1 = macro["box"]
        edge = y0 if macro["pin_edge"] == "bottom" else y1
        covered = any(b[0] <= x0 + 0.01 and b[2] >= x1 - 0.01 and b[1] <= edge + 0.01 and b[3] >= edge - 0.01
                      and (b[3] - b[1]) >= settings["pin_keepout"] - 0.01
                      and ((b[3] <= edge + 0.01) if macro["pin_edge"] == "bottom" else (b[1] >= edge - 0.01))
                      for b in plan["hard_blockages"])
        checks.expect(covered, f"plan: the pin edge of {macro['role']} has no keep-out")


# PLACED DESIGN AGAINST PLAN
def check_design(checks, settings, plan, placed, global_placed):
    core = placed["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    checks.expect(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"design: core aspect ratio {aspect:.3f}")
    utilization = global_placed["utilization_pct"]
    checks.expect(abs(utilization - 100 * UTILIZATION) <= UTILIZATION_TOLERANCE_PCT,
                  f"design: utilization at global placement {utilization:.2f}%, target {100 * UTILIZATION:.0f} +/- 1%")
    for stage in (global_placed, placed):
        checks.expect(stage["band_density_pct"] <= BAND_DENSITY_CEILING_PCT,
                      f"design: band density {stage['band_density_pct']:.1f}% at {stage['stage']}")

    for macro in plan["macros"]:
        found = [m for m in placed["macros"] if re.fullmatch(macro["pattern"], m["name"])]
        checks.expect(len(found) == 1, f"design: {macro['role']} matches {len(found)} macros")
        if len(found) != 1:
            continue
        instance = found[0]
        checks.expect(instance["master"] == macro["master"], f"design: {macro['role']} is a {instance['master']}")
        checks.expect(instance["orientation"] == macro["orientation"],
                      f"design: {macro['role']} is {instance['orientation']}, plan gives {macro['orientation']}")
        checks.expect(instance["status"] in ("FIRM", "LOCKED"), f"design: {macro['role']} is {instance['status']}")
        checks.expect(all(abs(a - b) < 0.01 for a, b in zip(instance["box"], macro["box"])),
                      f"design: {macro['role']} at {instance['box']}, plan gives {macro['box']}")
    checks.expect(len(placed["macros"]) == len(plan["macros"]), f"design: {len(placed['macros'])} macros")
    checks.expect(placed["keepout_cells"] == 0, f"design: {placed['keepout_cells']} cells in the SRAM keep-outs")
    names = sorted(blockage["name"] for blockage in plan["partial_blockages"])
    channels = sum(1 for name in names if name.startswith("channel"))
    checks.expect("spine" in names and channels == 2, f"plan: partial blockages {names}, target the spine and two channels")
    for blockage in global_placed["partial_blockages"]:
        checks.expect(blockage["density_pct"] <= blockage["limit_pct"] + PARTIAL_TOLERANCE_PCT,
                      f"design: {blockage['density_pct']:.1f}% of cells under the {blockage['name']} blockage "
                      f"at global placement, limit {blockage['limit_pct']}%")

    groups = {name: (group["side"], group["layer"]) for group in settings["pins"] for name in group["names"]}
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            checks.expect(pin["layer"] == SUPPLY_PIN_LAYER, f"design: supply pin {pin['name']} on {pin['layer']}")
            continue
        wanted = next((value for pattern, value in groups.items() if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        checks.expect(wanted is not None, f"design: port {pin['name']} has no side in the settings")
        if wanted:
            checks.expect((pin["side"], pin["layer"]) == wanted,
                          f"design: port {pin['name']} on {pin['side']} {pin['layer']}, settings give {wanted[0]} {wanted[1]}")
    checks.expect(CHIP_LAYER not in placed["supply_layers"], f"design: the grid uses {CHIP_LAYER}")
    checks.expect(SUPPLY_PIN_LAYER in placed["supply_layers"], f"design: the grid has no {SUPPLY_PIN_LAYER} stripes")


# SCAN CHAINS
def check_chains(checks, placed):
    chains = placed["chains"]
    checks.expect(len(chains) == len(CHAIN_CLOCKS), f"scan: {len(chains)} chains")
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        index = chain["index"]
        checks.expect(chain["length"] > 0, f"scan: chain {index} is empty")
        checks.expect(chain["clocks"] == [clock], f"scan: chain {index} holds flip-flops of {chain['clocks']}, target {clock}")
        checks.expect(chain["reaches_scan_out"], f"scan: chain {index} does not reach scan_out[{index}]")
        checks.expect(not chain["ends_on_first_stage"], f"scan: chain {index} ends on a synchronizer's first stage")
    lengths = [chain["length"] for chain, clock in zip(chains, CHAIN_CLOCKS) if clock == "clk"]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        checks.expect(spread <= CHAIN_BALANCE, f"scan: clk chain lengths {lengths} differ by {100 * spread:.1f}%")
    total = sum(placed["scan_flops"].values())
    checks.expect(placed["chained_flops"] == total, f"scan: {placed['chained_flops']} of {total} scan flip-flops chained")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--global-placed", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    config = config_values(args.config)
    plan = json.loads(Path(args.plan).read_text())
    global_placed = json.loads(Path(args.global_placed).read_text())
    placed = json.loads(Path(args.placed).read_text())

    checks = Checks()
    check_settings(checks, settings, config)
    check_plan(checks, settings, plan)
    check_design(checks, settings, plan, placed, global_placed)
    check_chains(checks, placed)

    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {checks.count - len(checks.failures)} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
