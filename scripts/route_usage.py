#!/usr/bin/env python3
"""Prints the signal wire length and track use of each routing layer in a box of a routed DEF."""

import argparse
import re
import sys

HORIZONTAL = {"M2", "M4", "M6"}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def clipped(x1, y1, x2, y2, box):
    lx, ly, ux, uy = box
    if y1 == y2:
        if not ly <= y1 <= uy:
            return 0.0
        return max(0.0, min(max(x1, x2), ux) - max(min(x1, x2), lx))
    if x1 == x2:
        if not lx <= x1 <= ux:
            return 0.0
        return max(0.0, min(max(y1, y2), uy) - max(min(y1, y2), ly))
    raise ValueError(f"diagonal segment ({x1} {y1}) ({x2} {y2})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"),
                        help="in um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        sys.exit(f"{args.def_file}: no UNITS or no NETS section")
    dbu = float(units.group(1))
    box = [value * dbu for value in args.box]

    # a layer may have several track patterns in its preferred direction
    density = {}
    for direction, step, layer in re.findall(r"^TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        if (direction == "Y") == (layer in HORIZONTAL):
            density[layer] = density.get(layer, 0.0) + 1 / float(step)
    pitch = {layer: 1 / tracks for layer, tracks in density.items()}

    length = dict.fromkeys(LAYERS, 0.0)
    statement = re.compile(r"(?:\+ ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)")
    point = re.compile(r"\( ([-\d*]+) ([-\d*]+)(?: \d+)? \)")
    for layer, points in statement.findall(nets.group(1)):
        if layer not in length:
            continue
        x = y = None
        previous = None
        for px, py in point.findall(points):
            x = x if px == "*" else float(px)
            y = y if py == "*" else float(py)
            if previous:
                length[layer] += clipped(previous[0], previous[1], x, y, box)
            previous = (x, y)

    width, height = box[2] - box[0], box[3] - box[1]
    print(f"box {args.box[0]:.1f} {args.box[1]:.1f} {args.box[2]:.1f} {args.box[3]:.1f} um of {args.def_file}")
    print(f"{'layer':6s} {'wire (um)':>10s} {'tracks (um)':>12s} {'use':>6s}")
    for layer in LAYERS:
        if layer not in pitch:
            sys.exit(f"{args.def_file}: no preferred tracks on {layer}")
        capacity = width * height / pitch[layer]
        print(f"{layer:6s} {length[layer] / dbu:10.0f} {capacity / dbu:12.0f} {100 * length[layer] / capacity:5.1f}%")


if __name__ == "__main__":
    main()
