#!/usr/bin/env python3
"""Splices the wiring routed in the scratch layout into the patched DEF."""

import argparse
import sys
from collections import Counter

from eco2_layout import Design, Element, Library, element_shapes, parse_statement, tokenize


def inside(shape, rect):
    return rect[0] <= shape[0] and rect[1] <= shape[1] and shape[2] <= rect[2] and shape[3] <= rect[3]


def outside(library, element, layer, rect):
    """The parts of a wire in line with a tap that lie beyond it."""
    if element.kind != "wire" or element.layer != layer:
        return [element]
    horizontal = rect[2] - rect[0] > rect[3] - rect[1]
    axis = 0 if horizontal else 1
    half = (rect[3] - rect[1] if horizontal else rect[2] - rect[0]) // 2
    line = (rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2
    (a, b) = element.points
    if (a[1] == b[1]) != horizontal or a[1 - axis] != line:
        return [element]
    low, high = sorted((a[axis], b[axis]))
    tap_low, tap_high = rect[axis] + half, rect[axis + 2] - half
    if high <= tap_low or low >= tap_high:
        return [element]
    parts = []
    for start, end in ((low, min(high, tap_low)), (max(low, tap_high), high)):
        if start < end:
            ends = [[a[0], a[1], None], [b[0], b[1], None]]
            ends[0][axis], ends[1][axis] = start, end
            part = Element("wire", layer, [tuple(point) for point in ends], taper=element.taper)
            part.shapes = element_shapes(library, part)
            parts.append(part)
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--route-nets", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--restored", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = Library(args.lefs[0], args.lefs[1:])
    pairs = [line.split() for line in open(args.route_nets) if line.strip()]

    patched = Design(args.patched)
    routed = Design(args.routed)

    # wiring that the route stage put back beside a cut
    restored = {line.strip() for line in open(args.restored) if line.strip()}
    taken = {}
    for line in open(args.removed):
        shape, element, shorter = line.rstrip("\n").split(" | ")
        number, name = shape.split(" ")[:2]
        if number in restored:
            taken[number] = (name, element, shorter)
    for name, element, shorter in taken.values():
        net = patched.nets[name].parse(library)
        if shorter:
            net.elements = [kept for kept in net.elements if kept.text() != shorter]
        net.elements = net.elements + parse_statement(library, tokenize(element))
        net.text = None
        print(f"put back on {name}: {element}")

    counts = Counter()
    faults = []
    for name, held, *tap in pairs:
        if name not in routed.nets:
            faults.append(f"{name}: not in the routed layout")
            continue
        new = routed.nets[name].parse(library).elements
        if not new:
            faults.append(f"{name}: no wiring was routed")
            continue

        # The router draws over the tap, which is held wire already, so the
        # wire and patches within it are left out, and a wire in line with
        # it is cut back to the tap's ends.
        if tap:
            tap_layer, rect = tap[0], tuple(int(value) for value in tap[1:])
            new = [element for element in new
                   if element.kind == "via" or not all(layer == tap_layer and inside(shape, rect)
                                                       for layer, shape in element.shapes)]
            new = [part for element in new for part in outside(library, element, tap_layer, rect)]
        for element in new:
            if element.kind == "via" and element.via not in library.vias:
                faults.append(f"{name}: via {element.via} is not in the technology")
            layer = element.via if element.kind == "via" else element.layer
            counts[layer] += 1
        net = patched.nets[held].parse(library)
        net.elements = net.elements + new
        net.text = None
        print(f"splice {name} into {held}: {len(new)} elements")
    if faults:
        for fault in faults:
            print(f"splice: {fault}")
        sys.exit(f"splice: {len(faults)} faults")
    patched.write(args.output)
    print("new wiring: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
