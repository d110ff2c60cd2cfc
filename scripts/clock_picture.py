#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

from clock_tree import KINDS, ClockTree, centre, load_wires

# STYLE
# Colour, drawn width in pixels and legend text of each kind of clock net and
# cell. Widths are far above the real wires, so that each kind stays visible
# when the die is shrunk to a page.
STYLES = {
    "leaf": ("#a8a8a8", 1.0, "leaf nets (drive flip-flops)"),
    "branch": ("#1f5fbf", 2.0, "branch nets"),
    "SRAM branch": ("#12a040", 3.5, "SRAM clock branches"),
    "trunk": ("#d0202a", 4.0, "trunk (a tenth of the sinks or more below)"),
}
MARKS = {
    "buffer": ("#000000", 3.0, "clock buffers"),
    "gate": ("#b000b0", 5.0, "clock gates"),
    "delay": ("#f07800", 7.0, "delay buffers (delaybuf_*)"),
}
# Later kinds are drawn over earlier ones.
DRAWN = ("leaf", "branch", "SRAM branch", "trunk")
# Share of the picture's width that the core takes, the rest is the legend.
CORE_SHARE = 0.72
TEXT_PIXELS = 15
MACRO_FILL = "#ececec"
OUTLINE = "#000000"


def colour(text):
    return int(text[1:], 16)


def main():
    parser = argparse.ArgumentParser(description="picture of the clock nets and buffers of a database")
    parser.add_argument("--wires", required=True, help="clock wires of the database (scripts/clock_wires.tcl)")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--title", default="", help="line under the picture, naming the run")
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    args = parser.parse_args()

    wires = load_wires(args.wires)
    tree = ClockTree(wires)
    routed = any(tree.routed(name) for name in tree.order)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # OUTLINES
    for macro in wires["macros"]:
        top.shapes(layer("macro")).insert(db.DBox(*macro["box"]))
    core = db.DBox(*wires["core"])
    pixel = core.width() / CORE_SHARE / args.width
    corners = [core.p1, db.DPoint(core.right, core.bottom), core.p2, db.DPoint(core.left, core.top), core.p1]
    top.shapes(layer("core")).insert(db.DPath(corners, 1.5 * pixel))

    # WIRES
    # Routed segments where the database has them, otherwise a straight line
    # from each driver to each load.
    for kind in DRAWN:
        shapes = top.shapes(layer(kind))
        width = STYLES[kind][1] * pixel
        for name in tree.order:
            if tree.kind[name] != kind:
                continue
            net = tree.nets[name]
            if net["segments"]:
                for _, x0, y0, x1, y1 in net["segments"]:
                    shapes.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width, width / 2, width / 2))
            else:
                start = db.DPoint(*centre(net["driver"]["box"]))
                for load in net["loads"]:
                    shapes.insert(db.DPath([start, db.DPoint(*centre(load["box"]))], width, width / 2, width / 2))

    # BUFFERS AND PORTS
    counts = {mark: 0 for mark in MARKS}
    ports = []
    for name in tree.order:
        driver = tree.nets[name]["driver"]
        if not driver["inst"]:
            ports.append(driver)
            continue
        if driver["inst"].startswith("delaybuf_"):
            mark = "delay"
        elif "lgcp" in driver["master"]:
            mark = "gate"
        else:
            mark = "buffer"
        counts[mark] += 1
        x, y = centre(driver["box"])
        half = MARKS[mark][1] * pixel / 2
        top.shapes(layer(mark)).insert(db.DBox(x - half, y - half, x + half, y + half))

    # LEGEND
    # Written as polygons to the right of the die, one line per kind, with a
    # sample of each line and mark.
    text = db.TextGenerator.default_generator()
    size = TEXT_PIXELS * pixel

    def write(words, x, y):
        region = text.text(words, layout.dbu, size)
        top.shapes(layer("text")).insert(region.moved(db.DVector(x, y - size / 2) * (1 / layout.dbu)))

    x = core.right + 25 * pixel
    y = core.top - size
    for kind in KINDS:
        _, width, label = STYLES[kind]
        count = sum(tree.kind[name] == kind for name in tree.order)
        top.shapes(layer(kind)).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 3 * size, y)], width * pixel))
        write(f"{label}: {count} nets", x + 4 * size, y)
        y -= 2 * size
    for mark in MARKS:
        _, width, label = MARKS[mark]
        half = width * pixel / 2
        centre_x = x + 1.5 * size
        top.shapes(layer(mark)).insert(db.DBox(centre_x - half, y - half, centre_x + half, y + half))
        write(f"{label}: {counts[mark]}", x + 4 * size, y)
        y -= 2 * size
    top.shapes(layer("macro")).insert(db.DBox(x, y - size / 2, x + 3 * size, y + size / 2))
    write("macro outlines", x + 4 * size, y)
    y -= 2 * size
    if not routed:
        write("not routed: lines from driver to load", x, y)
    if args.title:
        write(args.title, core.left, core.bottom - 2 * size)
    for port in ports:
        x, y = centre(port["box"])
        half = 5 * pixel
        top.shapes(layer("text")).insert(db.DBox(x - half, y - half, x + half, y + half))
        write(port["name"], max(x, core.left) + 8 * pixel, y)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [("macro", MACRO_FILL, "#808080")] + [(kind, STYLES[kind][0], STYLES[kind][0]) for kind in DRAWN] \
        + [(mark, MARKS[mark][0], MARKS[mark][0]) for mark in MARKS] + [("core", OUTLINE, OUTLINE), ("text", OUTLINE, OUTLINE)]
    for key, fill, frame in styles:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    bounds = top.dbbox()
    height = int(args.width * bounds.height() / bounds.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(tree.order)} clock nets, {'routed' if routed else 'not routed'}, "
          + ", ".join(f"{counts[mark]} {MARKS[mark][2]}" for mark in MARKS))


if __name__ == "__main__":
    main()
