#!/usr/bin/env python3
"""Draw a small GDS with one 1 x 1 um square on a named layer of the kit's map, for testing check_layers.py."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layer", help="layer name, such as M8")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--tech", type=Path, default=platform / "KLayout" / "asap7.lyt")
    arguments = parser.parse_args()

    entry = re.search(r"'%s : (\d+)/(\d+)'" % re.escape(arguments.layer), arguments.tech.read_text())
    if not entry:
        sys.exit(f"draw_layer_case: {arguments.tech} maps no layer {arguments.layer}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"case_{arguments.layer.lower()}")
    layer = layout.layer(int(entry.group(1)), int(entry.group(2)))
    top.shapes(layer).insert(db.DBox(0, 0, 1, 1))
    arguments.gds.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.gds))


if __name__ == "__main__":
    main()
