#!/usr/bin/env python3
"""Count the wires and vias that ECO 2 added, and those of them inside the windows of each sign-off DRC draw."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_window_markers import Grid, die_size, units_of, window_of  # noqa: E402
from eco2_layout import Design, Library, element_shapes, level  # noqa: E402


def added_elements(library, start, final, units):
    """The elements of the final DEF's nets that the start's same nets do not have, with their boxes in um."""
    added = []
    for name in final.order:
        if name in start.nets and start.nets[name].text == final.nets[name].text:
            continue
        net = final.nets[name].parse(library)
        old = {element.key() for element in start.nets[name].parse(library).elements} if name in start.nets else set()
        for element in net.elements:
            if element.key() in old:
                continue
            shapes = element_shapes(library, element)
            box = db.DBox(min(r[0] for _, r in shapes) / units, min(r[1] for _, r in shapes) / units,
                          max(r[2] for _, r in shapes) / units, max(r[3] for _, r in shapes) / units)
            added.append((element.kind, level(library, element), box))
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off drc folders (windowN.gds)")
    parser.add_argument("--start", type=Path, required=True, help="the speed grade's final DEF")
    parser.add_argument("--final", type=Path, required=True, help="ECO 2's final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    args = parser.parse_args()

    library = Library(args.lefs[0], args.lefs[1:])
    start, final = Design(args.start), Design(args.final)
    added = added_elements(library, start, final, units_of(args.final))
    if not added:
        sys.exit("eco2_drawn: the final DEF adds no wiring to the start")
    by_layer = Counter(layer for _, layer, _ in added)
    print(f"added: {len(added)} elements, " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))

    grid = Grid(die_size(args.final))
    for folder in args.runs:
        clips = sorted(folder.glob("window*.gds"))
        if not clips:
            sys.exit(f"eco2_drawn: {folder} holds no window*.gds")
        boxes = [grid.box(*window_of(clip, grid)) for clip in clips]
        inside = [(kind, layer) for kind, layer, box in added if any(window.contains(box.center()) for window in boxes)]
        vias = sum(1 for kind, _ in inside if kind == "via")
        print(f"{folder}: {len(clips)} windows, {len(inside)} of {len(added)} added elements inside "
              f"({vias} vias, {len(inside) - vias} wires)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
