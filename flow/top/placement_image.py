# Picture of the placed top: klayout -zz -r placement_image.py -rd def=... -rd out=... -rd lefs="a.lef b.lef"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.produce_placement_blockages = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_regions = True
config.region_layer = "REGIONS (236/0)"

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, 0)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Cell outlines only, with the regions in red
layout = view.cellview(index).layout()
for name, color in (("OUTLINE", "#606060"), ("REGIONS", "#d04040")):
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 1400, 700)
