import pya

# Run as: klayout -zz -r scripts/unit_image.py -rd rectangles=FILE -rd out=FILE.png [-rd run="NAME"]
# The rectangles are written by scripts/placement_units.tcl.
FIXED_COLOURS = {"clock": 0x000000, "buffer": 0x8c8c8c, "unknown": 0xd9d9d9}
UNIT_COLOURS = [
    0x4477aa, 0xee6677, 0x228833, 0xccbb44, 0x66ccee, 0xaa3377, 0xee7733, 0x009988,
    0x8c510a, 0x999933, 0x332288, 0xcc3311, 0xb2df8a, 0xe7298a, 0xee99aa, 0x6699cc,
]
NAMES = {"clock": "clock tree", "buffer": "flow buffers", "unknown": "unit not found"}
WIDTH = 1100
LEGEND_SHARE = 0.46
TEXT_PIXELS = 16

# RECTANGLES
dbu_per_micron = None
die = None
macros = []
cells = {}
with open(rectangles) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[0] == "database":
            dbu_per_micron = int(fields[1])
            database = fields[2]
        elif fields[0] == "die":
            die = pya.Box(*map(int, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((pya.Box(*map(int, fields[1:5])), fields[5]))
        elif fields[0] == "cell":
            cells.setdefault(fields[5], []).append(pya.Box(*map(int, fields[1:5])))
        else:
            raise SystemExit(f"{rectangles}:{number}: unknown line {line.strip()!r}")
if dbu_per_micron is None or die is None or not cells:
    raise SystemExit(f"{rectangles}: no database line, die or cells")

fixed = [kind for kind in FIXED_COLOURS if kind in cells]
units = sorted((kind for kind in cells if kind not in FIXED_COLOURS), key=lambda kind: -len(cells[kind]))
if len(units) > len(UNIT_COLOURS):
    raise SystemExit(f"{len(units)} units, colours for {len(UNIT_COLOURS)}")
colours = dict(zip(units, UNIT_COLOURS))
colours.update(FIXED_COLOURS)

# DRAWING
# Labels are texts in the viewer's own font, which keeps its size in pixels, so the
# legend is laid out in pixels of the final image.
picture = pya.Layout()
picture.dbu = 1.0 / dbu_per_micron
canvas = picture.create_cell("units")
kinds = ["macros"] + units + fixed + ["die", "text"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
frame = pya.Box(die.left, die.bottom, die.right + int(LEGEND_SHARE * die.width()), die.top)
pixel = frame.width() / WIDTH

def label(string, x, y):
    text = pya.Text(string, pya.Trans(pya.Point(x, y)))
    text.valign = pya.VAlign.VAlignTop
    canvas.shapes(layers["text"]).insert(text)

canvas.shapes(layers["die"]).insert(die)
for box, name in macros:
    canvas.shapes(layers["macros"]).insert(box)
    label(name.rsplit(".", 1)[0], box.left + int(4 * pixel), box.top - int(3 * pixel))
for kind in units + fixed:
    for box in cells[kind]:
        canvas.shapes(layers[kind]).insert(box)

# LEGEND
x = die.right + int(24 * pixel)
y = die.top
swatch = int(10 * pixel)
entries = [(kind, f"{NAMES.get(kind, kind)} ({len(cells[kind])} cells)") for kind in units + fixed]
entries.append(("macros", "SRAM"))
for kind, text in entries:
    canvas.shapes(layers[kind]).insert(pya.Box(x, y - swatch, x + swatch, y))
    label(text, x + int(18 * pixel), y + int(2 * pixel))
    y -= int(TEXT_PIXELS * pixel)
y -= int(TEXT_PIXELS * pixel)
if globals().get("run"):
    label(run, x, y)
    y -= int(TEXT_PIXELS * pixel)
label(database, x, y)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.dither_pattern = 0
    if kind == "macros":
        properties.fill_color, properties.frame_color = 0xf2f2f2, 0x303030
    elif kind == "die":
        properties.fill_color, properties.frame_color = 0xffffff, 0x000000
        properties.dither_pattern = 1
    elif kind == "text":
        properties.fill_color = properties.frame_color = 0x000000
    else:
        properties.fill_color = properties.frame_color = colours[kind]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = int(8 * pixel)
view.zoom_box(frame.enlarged(margin, margin).to_dtype(picture.dbu))
view.save_image(out, WIDTH + 16, int((frame.height() + 2 * margin) / pixel))
