# Layout picture of a GDS

# Run as: klayout -zz -r flow/lib/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS -rd layers=LYP
#   -rd metals=40,50,60
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show only the routing metals named in the shown list, by GDS layer number
shown = [int(number) for number in metals.split(",")]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(int(width) * view.box().height() / view.box().width())
view.save_image(png, int(width), height)
print(f"Layout picture: wrote {png} ({width} x {height})")
