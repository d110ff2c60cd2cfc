#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from itertools import product
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"
SIGNOFF_RULES = PDK_ROOT / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
FLOW_RULES = PLATFORM / "rcx_patterns.rules"
RAISED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# A buffer counts as a delay gate when its unloaded delay is at least twice
# that of the fastest buffer. The kit's buffers stay under 1.4 times it at
# every corner, and its slowest delay cell is 2.5 times it.
DELAY_GATE_RATIO = 2.0


# LIBERTY READING
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*"):
            continue
        yield word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    words = list(tokens(re.sub(r"\\[ \t]*\r?\n", " ", path.read_text())))
    position = 0

    def group(kind):
        nonlocal position
        args = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                args.append(words[position])
            position += 1
        position += 1
        node = Group(kind, args)
        if words[position] != "{":
            return node
        position += 1
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                node.attributes[name] = words[position + 1]
                position += 2
            elif words[position] == "(":
                child = group(name)
                if words[position] == ";":
                    node.attributes[name] = child.args
                else:
                    node.groups.append(child)
                    continue
            if position < len(words) and words[position] == ";":
                position += 1
        position += 1
        return node

    while words[position] != "library":
        position += 1
    position += 1
    return group("library")


# BOOLEAN FUNCTIONS
def parse_function(text):
    """Liberty function string to a tree of ('!', x), ('&', a, b), ('|', a, b), ('^', a, b) and pin names."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&|+^]|[01]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        if peek() == "!":
            take()
            return ("!", primary())
        if peek() == "(":
            take()
            node = either()
            take()
        else:
            node = take()
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("&", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("^", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("|", node, exclusive())
        return node

    return either()


def evaluate(tree, values):
    if isinstance(tree, str):
        return {"0": 0, "1": 1}.get(tree, values.get(tree, 0))
    if tree[0] == "!":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"&": left & right, "|": left | right, "^": left ^ right}[tree[0]]


def flatten(tree, operator):
    if isinstance(tree, tuple) and tree[0] == operator:
        return flatten(tree[1], operator) + flatten(tree[2], operator)
    return [tree]


def inverted_two_level(tree):
    """'AOI' for !(a*b + ...), 'OAI' for !((a+b) * ...), else None."""
    if not (isinstance(tree, tuple) and tree[0] == "!"):
        return None
    for outer, inner, name in (("|", "&", "AOI"), ("&", "|", "OAI")):
        terms = flatten(tree[1], outer)
        if len(terms) > 1 and any(len(flatten(term, inner)) > 1 for term in terms):
            return name
    return None


# CELL QUERIES
class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", 0))
        pins = {pin.args[0]: pin for pin in group.all("pin")}
        self.inputs = sorted(name for name, pin in pins.items() if pin.attributes.get("direction") == "input")
        self.outputs = {name: pin for name, pin in pins.items() if pin.attributes.get("direction") == "output"}
        self.sequential = bool(group.all("ff") or group.all("latch") or group.all("statetable"))
        self.function = None
        self.drive = None
        self.delay = None
        if len(self.outputs) == 1 and not self.sequential:
            pin = next(iter(self.outputs.values()))
            if "function" in pin.attributes and "three_state" not in pin.attributes:
                self.function = parse_function(pin.attributes["function"])
                self.drive = float(pin.attributes.get("max_capacitance", 0))
                self.delay = unloaded_delay(pin)

    def truth_table(self):
        return tuple(evaluate(self.function, dict(zip(self.inputs, bits))) for bits in product((0, 1), repeat=len(self.inputs)))

    def is_buffer(self):
        return len(self.inputs) == 1 and self.function is not None and self.truth_table() == (0, 1)


def unloaded_delay(pin):
    """The larger of rise and fall delay at the smallest slew and load."""
    delays = []
    for timing in pin.all("timing"):
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall") and "values" in table.attributes:
                delays.append(float(table.attributes["values"][0].split(",")[0]))
    return max(delays) if delays else None


def banned_cells(cells):
    """{cell: (reason, nearest allowed cell)} for the delay gates and the weakest drive of each AOI and OAI function that has a stronger one."""
    banned = {}

    buffers = [cell for cell in cells.values() if cell.is_buffer() and cell.delay]
    fastest = min(buffers, key=lambda cell: cell.delay)
    for cell in buffers:
        if cell.delay >= DELAY_GATE_RATIO * fastest.delay:
            reason = f"delay gate: buffer, unloaded delay {cell.delay * 1000:.0f} ps against {fastest.delay * 1000:.0f} ps"
            banned[cell.name] = (reason, fastest.name)

    families = {}
    for cell in cells.values():
        kind = inverted_two_level(cell.function) if cell.function is not None else None
        if kind:
            families.setdefault((kind, tuple(cell.inputs), cell.truth_table()), []).append(cell)
    for (kind, _, _), family in sorted(families.items(), key=lambda item: item[1][0].name):
        weakest = min(cell.drive for cell in family)
        stronger = sorted((cell for cell in family if cell.drive > weakest), key=lambda cell: cell.drive)
        if not stronger:
            continue
        for cell in family:
            if cell.drive == weakest:
                reason = f"weakest {kind}: max_capacitance {cell.drive:g} pF against {stronger[0].drive:g} pF"
                banned[cell.name] = (reason, stronger[0].name)
    return banned


# LIBERTY WRITING
def mark_dont_use(text, names):
    marked = 0
    for name in names:
        pattern = re.compile(r'^(\s*)cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{[^\n]*\n', re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError(f"cell {name} is defined {len(found)} times")
        text = pattern.sub(lambda match: match.group(0) + f"{match.group(1)}  dont_use : true;\n", text)
        marked += 1
    return text, marked


# EXTRACTION RULES
def routing_layers(tech_lef):
    """Routing layer names in LEF order, which is the numbering of the extraction rules."""
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif words[:1] == ["TYPE"] and current and words[1] == "ROUTING":
            layers.append(current)
        elif words[:1] == ["END"] and words[1:2] == [current]:
            current = None
    return layers


def raise_rules(text, levels, scale):
    """Scale the coupling and fringe columns of every capacitance table of the given metal levels.

    A table row is 'spacing coupling fringe resistance'. The RESOVER tables hold
    resistance alone, with spacings in their first three columns, so they stay as they are.
    """
    lines = text.splitlines(keepends=True)
    level = None
    capacitance = False
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            level = int(words[1])
            capacitance = words[2] != "RESOVER"
        elif len(words) == 4 and level in levels and capacitance and re.fullmatch(r"[-+.\deE]+", "".join(words)):
            spacing, coupling, fringe, resistance = words
            if float(coupling) or float(fringe):
                scaled = [f"{float(value) * scale:.6g}" if float(value) else value for value in (coupling, fringe)]
                lines[index] = " ".join([spacing, *scaled, resistance]) + "\n"
                changed += 1
    return "".join(lines), changed


# LAYER RC
def raise_layer_rc(text, layers, scale):
    changed = []

    def scaled(match):
        value = float(match.group(2))
        return f"{match.group(1)}{value * scale:.6g}"

    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        layer = re.search(r"^\s*set_layer_rc\b.*-layer\s+(\S+)", line)
        wire = re.search(r"^\s*set_wire_rc\b(?!.*-layer)", line)
        if (layer and layer.group(1) in layers) or wire:
            new, count = re.subn(r"(-capacitance\s+)([-+.\deE]+)", scaled, line)
            if count:
                lines[index] = new
                changed.append(layer.group(1) if layer else " ".join(line.split()[:2]))
    return "".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description="Writes the updated IHP SG13G2 kit: banned cells and raised wire capacitance.")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--layer-rc", type=Path, default=Path("flow/layer_rc.tcl"),
                        help="the flow's set_layer_rc script to raise")
    parser.add_argument("--scale", type=float, default=1.08, help="capacitance factor on Metal1 to Metal5")
    args = parser.parse_args()

    if not args.layer_rc.is_file():
        sys.exit(f"kit update: FAIL: no layer RC script {args.layer_rc}")
    args.out.mkdir(parents=True, exist_ok=True)
    manifest = {"scale": args.scale, "layers": list(RAISED_LAYERS), "liberty": {}, "rules": {}, "layer_rc": {}}

    # BANNED CELLS
    libraries = {corner: PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    found = {}
    for corner, path in libraries.items():
        library = read_liberty(path)
        units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
        if units != ("1ns", ["1", "pf"]):
            sys.exit(f"kit update: FAIL: {path} has time and load units {units}, not 1ns and 1 pf")
        found[corner] = banned_cells({group.args[0]: Cell(group) for group in library.all("cell")})
    names = sorted(found[CORNERS[0]])
    for corner in CORNERS[1:]:
        if sorted(found[corner]) != names:
            sys.exit(f"kit update: FAIL: {corner} bans {sorted(found[corner])}, {CORNERS[0]} bans {names}")
    reasons = found[CORNERS[0]]
    (args.out / "banned_cells.txt").write_text("".join(name + "\n" for name in names))
    manifest["banned"] = {name: {"reason": reasons[name][0], "nearest_allowed": reasons[name][1]} for name in names}
    print(f"banned cells ({len(names)}), with {CORNERS[0]} figures and the nearest allowed cell:")
    for name in names:
        print(f"  {name:22} {reasons[name][1]:14} {reasons[name][0]}")

    # LIBERTY
    (args.out / "lib").mkdir(exist_ok=True)
    for corner, path in libraries.items():
        text, marked = mark_dont_use(path.read_text(), names)
        target = args.out / "lib" / path.name
        target.write_text(text)
        manifest["liberty"][corner] = {"from": str(path), "to": str(target), "marked": marked}
        print(f"liberty {corner}: {marked} cells marked dont_use in {target}")

    # EXTRACTION RULES
    layers = routing_layers(TECH_LEF)
    levels = {layers.index(layer) + 1 for layer in RAISED_LAYERS}
    print("rule levels: " + ", ".join(f"{number} {name}" for number, name in enumerate(layers, 1)))
    # The output keeps the kit's file name, since sign-off applies its corner
    # spread (0.88 and 1.12) only to rules of that name.
    rules = {SIGNOFF_RULES: args.out / "rcx" / SIGNOFF_RULES.name}
    if FLOW_RULES.read_bytes() != SIGNOFF_RULES.read_bytes():
        rules[FLOW_RULES] = args.out / "rcx/flow" / FLOW_RULES.name
    for source, target in rules.items():
        text, changed = raise_rules(source.read_text(), levels, args.scale)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        manifest["rules"][str(source)] = {"to": str(target), "rows_changed": changed}
        print(f"rules {source.name}: {changed} table rows of levels {min(levels)} to {max(levels)} raised in {target}")
    if len(rules) == 1:
        manifest["rules"][str(FLOW_RULES)] = {"same_as": str(SIGNOFF_RULES)}
        print(f"rules {FLOW_RULES}: same as sign-off's, so the flow takes {rules[SIGNOFF_RULES]} too")

    # LAYER RC
    text, changed = raise_layer_rc(args.layer_rc.read_text(), RAISED_LAYERS, args.scale)
    missing = [layer for layer in RAISED_LAYERS if layer not in changed]
    if missing:
        sys.exit(f"kit update: FAIL: {args.layer_rc} sets no capacitance for {', '.join(missing)}")
    target = args.out / args.layer_rc.name
    target.write_text(text)
    manifest["layer_rc"] = {"from": str(args.layer_rc), "to": str(target), "changed": changed}
    print(f"layer rc {args.layer_rc}: capacitance raised on {', '.join(changed)} in {target}")

    (args.out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"manifest {args.out / 'manifest.json'}")


if __name__ == "__main__":
    main()
