#!/usr/bin/env python3
"""Copy of a SPEF that holds only the nets of the design's output ports."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    header = []
    names = {}
    blocks = []
    with open(source) as handle:
        section = "header"
        block = []
        for line in handle:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
                continue
            if section == "names":
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0].startswith("*"):
                        names[parts[0]] = parts[1].rstrip("\n")
                    continue
            if line.startswith("*D_NET"):
                block = [line]
            elif block:
                block.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*P \S+ O\b", entry) for entry in block):
                        blocks.append(block)
                    block = []

    if not blocks:
        sys.exit(f"spef_outputs: no output port net in {source}")
    used = set()
    for block in blocks:
        used.update(re.findall(r"\*\d+", "".join(block)))
    with open(target, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        for key in sorted(used, key=lambda name: int(name[1:])):
            if key not in names:
                sys.exit(f"spef_outputs: {key} is not in the name map of {source}")
            out.write(f"{key} {names[key]}\n")
        out.write("\n")
        for block in blocks:
            out.writelines(block)
            out.write("\n")
    print(f"spef_outputs: {len(blocks)} output nets")


if __name__ == "__main__":
    main()
