#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True, help="the derived seven-metal technology LEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # The technology file names the kit's nine-metal LEF by a relative path,
    # and a DEF read from elsewhere would lose its vias without an error, so
    # every LEF is given here by its full path.
    technology = db.Technology()
    technology.load(arguments.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [arguments.tech_lef] + arguments.lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    # The DEF counts 1000 units a micron, and is read onto the cells' grid of
    # 0.25 nm that the technology file sets, with a warning only.
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]

    # Every cell that the design places must come with its layout, except the
    # macros, which the kit ships without one and which stay black boxes.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    missing = [name for name in empty if not name.startswith("fakeram")]
    if missing:
        sys.exit(f"merge_gds: no layout for {' '.join(missing)}")

    layout.write(arguments.output)
    print(f"{arguments.output}: top {top.name}, {top.child_instances()} instances of {layout.cells()} cells, "
          f"black boxes {' '.join(empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
