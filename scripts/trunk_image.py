# Picture of the core clock trunk as routed (klayout -zz -r, with defs,
# labels and png given by -rd): the core outline and the wires of the trunk
# and tap nets on each layer, one panel for each DEF, top to bottom

import re

import pya

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
NET = re.compile(r"^\s*-\s+(core_clk_(?:trunk|tap)_[0-9_]+_net)\b")
COLOURS = {"M6": 0xd01010, "M7": 0x1040d0}


def trunk_wires(path):
    """Die box and the routed segments of the trunk and tap nets, in um."""
    die = None
    unit = None
    wires = []
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = NET.match(line)
                if match:
                    current = match.group(1)
                    continue
                if line.strip().startswith("- "):
                    current = None
                    continue
                if current is None:
                    continue
                fields = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", line)
                if not fields:
                    continue
                points = POINT.findall(fields.group(2))
                x = y = None
                previous = None
                for px, py in points:
                    x = x if px == "*" else float(px)
                    y = y if py == "*" else float(py)
                    if previous is not None:
                        wires.append((fields.group(1), previous, (x, y)))
                    previous = (x, y)
    if unit is None or die is None:
        raise RuntimeError("trunk image: no units or die area in " + path)
    if not wires:
        raise RuntimeError("trunk image: no trunk wires in " + path)
    scale = 1.0 / unit
    return ([value * scale for value in die],
            [(layer, (a[0] * scale, a[1] * scale), (b[0] * scale, b[1] * scale)) for layer, a, b in wires])


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
core_layer = layout.layer(1, 0, "core")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(("M6", "M7", "other"), start=2)}
offset = 0.0
for path in defs.split():
    die, wires = trunk_wires(path)
    x0, y0, x1, y1 = die
    shift = offset - y0
    top.shapes(core_layer).insert(pya.DPath([pya.DPoint(x0, y0 + shift), pya.DPoint(x1, y0 + shift),
        pya.DPoint(x1, y1 + shift), pya.DPoint(x0, y1 + shift), pya.DPoint(x0, y0 + shift)], 0.3))
    for layer, a, b in wires:
        target = layers.get(layer, layers["other"])
        top.shapes(target).insert(pya.DPath([pya.DPoint(a[0], a[1] + shift), pya.DPoint(b[0], b[1] + shift)], 0.8))
    print("trunk image:", path, len(wires), "segments")
    offset -= (y1 - y0) + 20.0

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, colour in (("core", 0x808080), ("other", 0x20a020), ("M7", COLOURS["M7"]), ("M6", COLOURS["M6"])):
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = core_layer if name == "core" else layers[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 2400, 1000)
