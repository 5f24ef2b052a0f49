# Picture of a layout (klayout -zz -r, with design, lefs and png given by -rd, and
# routes=1 for the routed layers)

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# Outlines of cells and macros
layout = view.active_cellview().layout()
view.clear_layers()
colors = {"OUTLINE": 0x3060c0}
if globals().get("routes") == "1":
    colors.update({"M2": 0x40a040, "M3": 0xc04040, "M4": 0xc0a000, "M5": 0x8040c0, "M6": 0x00a0a0, "M7": 0xe07000})
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in colors:
        properties = pya.LayerPropertiesNode()
        properties.source_cellview = 0
        properties.source_layer_index = index
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 2
        view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 3000, 700)
