# Picture of the placed layout (klayout -zz -r, with def, lefs and png given by -rd)

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def, options, True)
view.max_hier()

# Outlines of cells and macros, the supply straps faint
layout = view.active_cellview().layout()
view.clear_layers()
colors = {"OUTLINE": 0x3060c0, "M5": 0xd0d0d0, "M8": 0xc08040, "M9": 0xc0a060}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in colors or str(info).split("/")[0] in colors:
        key = info.name if info.name in colors else str(info).split("/")[0]
        properties = pya.LayerPropertiesNode()
        properties.source = str(info)
        properties.fill_color = colors[key]
        properties.frame_color = colors[key]
        properties.dither_pattern = 1 if key == "OUTLINE" else 2
        view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 3000, 700)
