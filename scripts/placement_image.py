import pya

# Run as: klayout -zz -r scripts/placement_image.py -rd def=FILE -rd lefs="A.lef B.lef" -rd out=FILE.png
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
lefdef.produce_special_routing = False
lefdef.produce_routing = False

source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# DRAWING
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(["die", "cells", "flops", "macros", "keepouts"])}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif name.startswith("sg13g2_sdf"):
        kind = "flops"
    elif name.startswith("sg13g2_"):
        kind = "cells"
    else:
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())
blockage = source.find_layer(pya.LayerInfo("BLOCKAGE"))
if blockage is not None:
    for shape in top.shapes(blockage).each():
        canvas.shapes(layers["keepouts"]).insert(shape.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
styles = {
    "die": (0x000000, 0x000000, 1),
    "cells": (0x6f8fbf, 0x6f8fbf, 0),
    "flops": (0x2f6f2f, 0x2f6f2f, 0),
    "macros": (0x9a9a9a, 0x303030, 0),
    "keepouts": (0xd07020, 0xd07020, 0),
}
for index, kind in enumerate(["die", "cells", "flops", "macros", "keepouts"]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color, properties.frame_color, properties.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 615)
