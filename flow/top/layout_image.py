# Picture of the routed top: klayout -zz -r layout_image.py -rd gds=... -rd out=...
import pya

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# The top's horizontal signal layers M4 and M6, and M7
colors = [(40, "#a8c8a0"), (60, "#7090d0"), (70, "#d09050")]
layout = view.cellview(index).layout()
for layer, color in colors:
    info = layout.find_layer(layer, 0)
    if info is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 1000, 500)
