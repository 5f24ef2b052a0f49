"""Copy of a routed DEF for the GDS, with each wire that ends on an explicit extension split into segments.

The router ends some wires with a short stub whose last point has an
extension of 0 (``( 74670 * ) ( 74673 * 0 )``). In DEF each segment of a path
keeps its own extensions, so the segment before the stub still reaches half a
width past its end. KLayout's DEF reader draws the whole path as one polyline
with the stub's extension at its end, which drops those few nanometres from
the GDS. Writing every segment of such a path as a wire of its own keeps the
GDS equal to the database.
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")
VIA = re.compile(r"VIA(\d)(\d)", re.IGNORECASE)
MODIFIERS = ("TAPER",)


def split_part(layer, modifiers, tokens):
    """Segments and vias of one routed path, each as a path of its own."""
    items = []
    x = y = None
    previous = None
    for token in tokens:
        match = POINT.fullmatch(token)
        if match:
            new_x = x if match.group(1) == "*" else match.group(1)
            new_y = y if match.group(2) == "*" else match.group(2)
            point = (new_x, new_y, match.group(3))
            if previous is not None and (new_x, new_y) != (previous[0], previous[1]):
                items.append((layer, [previous, point], None))
            previous = point
            x, y = new_x, new_y
            continue
        via = VIA.match(token)
        if not via or previous is None:
            raise ValueError(f"unexpected token {token!r} on {layer}")
        items.append((layer, [(x, y, None)], token))
        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
        if layer not in (lower, upper):
            raise ValueError(f"via {token} does not touch {layer}")
        layer = upper if layer == lower else lower
        previous = (x, y, None)
    lines = []
    for item_layer, points, via_name in items:
        text = " ".join([item_layer, *modifiers])
        for point_x, point_y, extension in points:
            text += f" ( {point_x} {point_y}{'' if extension is None else ' ' + extension} )"
        if via_name:
            text += f" {via_name}"
        lines.append(text)
    return lines


def needs_split(tokens):
    points = [POINT.fullmatch(token) for token in tokens]
    return any(match and match.group(3) is not None for match in points[1:])


def rewrite_net(statement):
    """One net's statement, its routing split where a wire ends on an extension."""
    head, routed, rest = statement.partition("+ ROUTED")
    if not routed:
        return statement, 0
    body, attributes = rest, ""
    tail = re.search(r"\s\+\s(?!ROUTED)", rest)
    if tail:
        body, attributes = rest[: tail.start()], rest[tail.start() :]
    parts = re.split(r"\bNEW\b", body)
    out = []
    changed = 0
    for part in parts:
        tokens = TOKEN.findall(part)
        layer = tokens[0]
        index = 1
        modifiers = []
        while index < len(tokens) and tokens[index] in MODIFIERS:
            modifiers.append(tokens[index])
            index += 1
        if needs_split(tokens[index:]):
            out.extend(split_part(layer, modifiers, tokens[index:]))
            changed += 1
        else:
            out.append(" ".join(tokens))
    text = head + "+ ROUTED " + "\n      NEW ".join(out) + attributes
    return text.rstrip() + " ", changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_segments.py IN.def OUT.def")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    section = text[start:end]
    header, _, nets = section.partition(";")
    statements = nets.split(";")
    changed = 0
    rewritten = []
    for statement in statements:
        if "+ ROUTED" in statement:
            statement, count = rewrite_net(statement)
            changed += count
        rewritten.append(statement)
    with open(target, "w") as handle:
        handle.write(text[:start] + header + ";" + ";".join(rewritten) + text[end:])
    print(f"def_segments: {changed} paths split into segments")


if __name__ == "__main__":
    main()
