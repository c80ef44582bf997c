#!/usr/bin/env python3
"""List the masks in which a metal-only ECO's GDS differs from its base level's, and fail on one that may not change."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(tech_file):
    """{(GDS layer, datatype): name} from the LEF/DEF layer map of a KLayout technology file."""
    text = Path(tech_file).read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"mask_list: {tech_file} holds no layer map")
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_list: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the base level's GDS")
    parser.add_argument("--gds", type=Path, required=True, help="the ECO level's GDS")
    parser.add_argument("--allowed", nargs="+", required=True, help="names of the masks that may differ")
    parser.add_argument("--tech", type=Path, default=platform / "KLayout" / "asap7.lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.tech)
    base, base_top = read(arguments.base)
    eco, eco_top = read(arguments.gds)
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    # every layer and datatype in either file, compared flat in deep mode
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines, refused = [], []
    for layer, datatype in keys:
        name = names.get((layer, datatype), names.get((layer, 0), f"layer {layer}"))
        regions = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            lines.append(f"mask {name} ({layer}/{datatype}): same")
            continue
        area = difference.area() * base.dbu * base.dbu
        lines.append(f"mask {name} ({layer}/{datatype}): differs, {difference.count()} polygons, {area:.3f} um2")
        if name not in arguments.allowed:
            refused.append(f"{name} ({layer}/{datatype})")

    differing = [line.split()[1] for line in lines if ": differs" in line]
    verdict = (f"mask list passed: {len(differing)} of {len(keys)} layers differ ({' '.join(differing) or 'none'}), "
               f"all within {' '.join(arguments.allowed)}" if not refused else
               f"mask list failed: {' '.join(refused)} differ outside {' '.join(arguments.allowed)}")
    arguments.output.write_text("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
