#!/usr/bin/env python3
"""Broken copy of the hand-off views, which the read-back check must reject."""

import os
import re
import shutil
import sys

TOP = "pebble_ulfe"


def main():
    views, broken = (os.path.abspath(path) for path in sys.argv[1:3])
    if os.path.isdir(broken):
        shutil.rmtree(broken)
    os.makedirs(broken)
    for name in os.listdir(views):
        os.symlink(os.path.join(views, name), os.path.join(broken, name))

    def rewrite(name, change):
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        os.remove(os.path.join(broken, name))
        changed = change(text)
        if changed == text:
            sys.exit(f"break_views: nothing changed in {name}")
        with open(os.path.join(broken, name), "w") as out:
            out.write(changed)

    # A missing view
    os.remove(os.path.join(broken, f"{TOP}_tt.spef"))

    # A LEF pin and a Liberty pin removed, and core_clk moved half a track
    # off M4's grid, where the routing trial finds no access point. The
    # abstract of release 1.0 names bus bits with plain brackets, so escaped
    # and plain brackets both match.
    def off_track(match):
        x_min, y_min, x_max, y_max = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{x_min:.3f} {y_min + 0.024:.3f} {x_max:.3f} {y_max + 0.024:.3f} ;"

    # The VDD straps on M8 moved 0.4 um north, off the stripes of the routing
    # trial's grid, which then joins no VDD strap
    def north(pin):
        lines = []
        layer = None
        for line in pin.group(0).split("\n"):
            layer = re.match(r"\s*LAYER (\S+)", line).group(1) if re.match(r"\s*LAYER ", line) else layer
            rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and layer == "M8":
                x_min, y_min, x_max, y_max = (float(value) for value in rect.group(2, 3, 4, 5))
                line = f"{rect.group(1)}{x_min:.3f} {y_min + 0.4:.3f} {x_max:.3f} {y_max + 0.4:.3f} ;"
            lines.append(line)
        return "\n".join(lines)

    rewrite(f"{TOP}.lef", lambda text: re.sub(
        r"\n  PIN VDD\n.*?\n  END VDD\n", north,
        re.sub(r"(\n  PIN core_clk\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", off_track,
               re.sub(r"\n  PIN scan_out\\?\[3\\?\]\n.*?\n  END scan_out\\?\[3\\?\]", "", text, flags=re.S),
               count=1, flags=re.S),
        count=1, flags=re.S))
    rewrite(f"{TOP}_func_ss_late.lib", lambda text: re.sub(r'\n    pin\("m_axis_tvalid"\) \{\n.*?\n    \}(?=\n    (pin|bus))',
                                                           "", text, flags=re.S))

    # The latest core_clk tree path 20 ps short in both function models at
    # FF, and the earliest rx_fclk2 tree path of the early shift model at SS
    # apart from the late model's. TT is not read back, its SPEF being gone.
    def shorter(port, kind, by):
        def change(text):
            start = text.index(f"timing_type : {kind};", text.index(f'\n    pin("{port}") {{'))
            for _ in ("rise", "fall"):
                values = re.compile(r'values\("([^"]*)"\)').search(text, start)
                shortened = ", ".join(f"{float(value) - by:.3f}" for value in values.group(1).split(","))
                text = text[:values.start(1)] + shortened + text[values.end(1):]
                start = values.start(1) + len(shortened)
            return text
        return change

    for side in ("late", "early"):
        rewrite(f"{TOP}_func_ff_{side}.lib", shorter("core_clk", "max_clock_tree_path", 20.0))
    rewrite(f"{TOP}_shift_ss_early.lib", shorter("rx_fclk2", "min_clock_tree_path", 5.0))

    # A Liberty file cut short, which cannot parse
    rewrite(f"{TOP}_shift_ff_late.lib", lambda text: text[:len(text) // 2])

    # An SDC object that matches nothing
    rewrite(f"{TOP}_func.sdc", lambda text: text + "set_false_path -to [get_pins {u_no_such_register/D}]\n")


if __name__ == "__main__":
    main()
