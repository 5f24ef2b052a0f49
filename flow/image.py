# Picture of the placed layout (klayout -zz -r, with design, lefs and png given by -rd)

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
