# The GDS view: one top cell of the block's name, as large as the LEF abstract
import re

import pya

layout = pya.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    print(f"FAIL top cells {names}, expected {top}")
else:
    box = layout.top_cell().dbbox()
    with open(lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not size:
        print(f"FAIL no SIZE in {lef}")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        print(f"gds: {top} {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
              f"{layout.top_cell().child_cells()} child cells")
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
                or abs(box.height() - height) > 0.001:
            print(f"FAIL the GDS spans {box}, the LEF {width} x {height} um")
