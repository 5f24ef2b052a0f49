# Picture of the core clock tree (klayout -zz -r, with lines and png given by
# -rd): the core outline and the macros, and a line from each clock driver to
# each of its loads, coloured by the driver's level

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
styles = {
    "core": (0x3060c0, 0.0),
    "macro": (0x909090, 0.0),
    "sink": (0xb0b0b0, 0.05),
    "leaf": (0x40a040, 0.15),
    "gate": (0x2060e0, 0.3),
    "tap": (0xe07000, 0.6),
    "trunk": (0xd01010, 1.2),
}
layers = {}
for number, name in enumerate(styles, start=1):
    layers[name] = layout.layer(number, 0, name)

counts = {}
with open(lines) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind not in styles or len(fields) != 5:
            raise RuntimeError("clock image: unreadable line: " + line.strip())
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        counts[kind] = counts.get(kind, 0) + 1
        if kind in ("core", "macro"):
            box = pya.DBox(x0, y0, x1, y1)
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(box.left, box.bottom), pya.DPoint(box.right, box.bottom),
                pya.DPoint(box.right, box.top), pya.DPoint(box.left, box.top), pya.DPoint(box.left, box.bottom)], 0.3))
        else:
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], styles[kind][1]))
for kind in ("core", "trunk", "tap", "gate", "leaf", "sink"):
    if counts.get(kind, 0) == 0:
        raise RuntimeError("clock image: no " + kind + " line")

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name in ("core", "macro", "sink", "leaf", "gate", "tap", "trunk"):
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = layers[name]
    properties.fill_color = styles[name][0]
    properties.frame_color = styles[name][0]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 3000, 700)
print("clock image:", counts)
