import pya

# Run as: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd lyp=FILE -rd out=FILE.png
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Metal layers only (drawing purpose), so that the picture stays readable when small
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 1000, 780)
