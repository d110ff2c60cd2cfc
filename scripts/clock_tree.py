import heapq
import itertools
import json
import sys
from collections import defaultdict

# A net whose subtree holds at least this share of its clock's sinks is trunk.
TRUNK_SHARE = 0.1
# Pin boxes are widened by this much (um) when wire ends are matched to pins.
PIN_REACH = 0.5

KINDS = ("trunk", "branch", "leaf", "SRAM branch")


def fail(text):
    sys.exit(f"{sys.argv[0]}: {text}")


def load_wires(path):
    try:
        with open(path) as handle:
            wires = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not wires.get("nets"):
        fail(f"{path} holds no clock net")
    return wires


# Names as the timer prints them, without the database's escapes
def plain(name):
    return name.replace("\\", "")


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class ClockTree:
    def __init__(self, wires):
        self.database = wires["database"]
        self.nets = {net["net"]: net for net in wires["nets"]}
        self.order = [net["net"] for net in wires["nets"]]
        self.driven_by = {}
        for name, net in self.nets.items():
            if net["driver"]["inst"]:
                self.driven_by[net["driver"]["inst"]] = name

        # TOPOLOGY
        self.parent = {}
        self.children = defaultdict(list)
        for name, net in self.nets.items():
            for load in net["loads"]:
                if load["kind"] == "tree" and load["inst"] in self.driven_by:
                    child = self.driven_by[load["inst"]]
                    self.parent[child] = (name, load)
                    self.children[name].append(child)

        # SINKS BELOW EACH NET
        self.flops_below = defaultdict(int)
        self.macros_below = defaultdict(int)
        for name in reversed(self.order):
            net = self.nets[name]
            self.flops_below[name] += sum(load["kind"] == "sink" for load in net["loads"])
            self.macros_below[name] += sum(load["kind"] == "macro" for load in net["loads"])
            if name in self.parent:
                above = self.parent[name][0]
                self.flops_below[above] += self.flops_below[name]
                self.macros_below[above] += self.macros_below[name]

        self.root = {}
        for name in self.order:
            self.root[name] = self.root[self.parent[name][0]] if name in self.parent else name
        self.kind = {name: self.net_kind(name) for name in self.order}
        self._paths = {}

    def net_kind(self, name):
        flops = self.flops_below[name]
        if not flops and self.macros_below[name]:
            return "SRAM branch"
        root = self.root[name]
        total = self.flops_below[root] + self.macros_below[root]
        if flops + self.macros_below[name] >= TRUNK_SHARE * total and name in self.children:
            return "trunk"
        if any(load["kind"] in ("sink", "macro") for load in self.nets[name]["loads"]):
            return "leaf"
        return "branch"

    def routed(self, name):
        return bool(self.nets[name]["segments"])

    # ROUTED PATHS
    # The wire of a net is taken as a graph of its segments, split wherever
    # another segment ends or a via lands on it. Each pin joins every wire
    # point inside its box, and a load's path is the shortest way through
    # the graph from the driver's pin.
    def routed_paths(self, name):
        if name in self._paths:
            return self._paths[name]
        net = self.nets[name]
        if not net["segments"]:
            self._paths[name] = {}
            return {}
        points = defaultdict(set)
        for level, x0, y0, x1, y1 in net["segments"]:
            points[level].update({(x0, y0), (x1, y1)})
        for x, y, bottom, top in net["vias"]:
            points[bottom].add((x, y))
            points[top].add((x, y))

        edges = defaultdict(list)

        def join(a, b, length):
            edges[a].append((b, length))
            edges[b].append((a, length))

        for level, x0, y0, x1, y1 in net["segments"]:
            low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            if x0 == x1:
                stops = sorted(point for point in points[level]
                               if point[0] == x0 and low_y <= point[1] <= high_y)
            elif y0 == y1:
                stops = sorted(point for point in points[level]
                               if point[1] == y0 and low_x <= point[0] <= high_x)
            else:
                stops = [(x0, y0), (x1, y1)]
            for a, b in zip(stops, stops[1:]):
                join((level, a), (level, b), manhattan(a, b))
        for x, y, bottom, top in net["vias"]:
            join((bottom, (x, y)), (top, (x, y)), 0.0)

        nodes = list(edges)

        def attach(pin):
            x0, y0, x1, y1 = pin["box"]
            inside = [node for node in nodes
                      if x0 - PIN_REACH <= node[1][0] <= x1 + PIN_REACH and y0 - PIN_REACH <= node[1][1] <= y1 + PIN_REACH]
            key = ("pin", pin["name"])
            for node in inside:
                join(key, node, 0.0)
            return key if inside else None

        start = attach(net["driver"])
        targets = {load["name"]: attach(load) for load in net["loads"]}
        paths = {}
        if start is not None:
            distance = {start: 0.0}
            order = itertools.count()
            queue = [(0.0, next(order), start)]
            while queue:
                length, _, node = heapq.heappop(queue)
                if length > distance.get(node, float("inf")):
                    continue
                for other, step in edges[node]:
                    if length + step < distance.get(other, float("inf")):
                        distance[other] = length + step
                        heapq.heappush(queue, (length + step, next(order), other))
            for load, key in targets.items():
                if key is not None and key in distance:
                    paths[load] = distance[key]
        self._paths[name] = paths
        return paths

    # PORT TO PIN
    # Each hop from the port down to a load pin: the net, its driver and the
    # load's pin, the straight distance between them and the routed path.
    def path_to(self, net_name, pin_name):
        hops = []
        while True:
            net = self.nets[net_name]
            load = next((load for load in net["loads"] if plain(load["name"]) == plain(pin_name)), None)
            if load is None:
                fail(f"{pin_name} is not a load of clock net {net_name}")
            driver = net["driver"]
            hops.append({"net": net_name, "driver": driver["name"], "master": driver["master"],
                         "straight_um": manhattan(centre(driver["box"]), centre(load["box"])),
                         "routed_um": self.routed_paths(net_name).get(load["name"]) if self.routed(net_name) else None})
            if net_name not in self.parent:
                break
            net_name, load = self.parent[net_name]
            pin_name = load["name"]
        hops.reverse()
        return hops
