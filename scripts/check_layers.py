#!/usr/bin/env python3
"""Fail if a GDS holds any shape on a layer that the seven-metal stack leaves out."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("V7", "M8", "V8", "M9")


def gds_layers(tech_file, names):
    """{GDS layer number: name} for the named layers, from the LEF/DEF layer map of a KLayout technology file."""
    text = Path(tech_file).read_text()
    found = {}
    for name, layer in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", text):
        if name in names:
            found[int(layer)] = name
    missing = set(names) - set(found.values())
    if missing:
        sys.exit(f"check_layers: {tech_file} maps no GDS layer for {' '.join(sorted(missing))}")
    return found


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--tech", type=Path, default=platform / "KLayout" / "asap7.lyt")
    arguments = parser.parse_args()

    numbers = gds_layers(arguments.tech, FORBIDDEN)
    layout = db.Layout()
    layout.read(str(arguments.gds))

    # every datatype of a forbidden layer counts: drawing, pin, label and blockage alike
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in layout.top_cells():
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                key = f"{numbers[info.layer]} ({info.layer}/{info.datatype})"
                shapes[key] = shapes.get(key, 0) + count

    names = [cell.name for cell in layout.top_cells()]
    tops = " ".join(names) if len(names) <= 3 else f"{len(names)} top cells"
    for key, count in sorted(shapes.items()):
        print(f"{key}: {count} shapes")
    if shapes:
        print(f"layer check failed: {arguments.gds} ({tops}) has shapes on {', '.join(sorted(shapes))}")
        return 1
    print(f"layer check passed: {arguments.gds} ({tops}) has no shape on {' '.join(FORBIDDEN)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
