#!/usr/bin/env python3
"""Compares the signal wiring of an ECO's final DEF with that of its start.

A net whose pins changed is touched and routed anew by the ECO. Any other
net whose wires differ was moved by the router while it was held, and is
listed with the new cells nearest to its changed wires, which is why the
router had to move it.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        components[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        at = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", body)
        connections = body[:at.start()] if at else body
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
        wiring = " ".join(body[at.start():].split()) if at else ""
        nets[match.group(1)] = (pins, wiring)
    return units, components, nets


def points(wiring):
    """Every point of a net's wiring, with the repeated coordinates (*) filled in."""
    result = []
    for statement in re.split(r"\bNEW\b|\bROUTED\b", wiring):
        x = y = None
        for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if first == "*" and x is None or second == "*" and y is None:
                continue
            try:
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
            except ValueError:
                continue
            result.append((x, y))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cells", help="file of the cells that the ECO added, one name a line")
    args = parser.parse_args()

    units, start_cells, start_nets = read_def(args.start)
    _, final_cells, final_nets = read_def(args.final)
    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    new_cells = {name: value for name, value in final_cells.items()
                 if name not in start_cells and not physical.match(value[0])}

    touched, moved, new, gone = [], [], [], []
    for name, (pins, wiring) in final_nets.items():
        if name not in start_nets:
            new.append(name)
        elif start_nets[name][0] != pins:
            touched.append(name)
        elif start_nets[name][1] != wiring:
            moved.append(name)
    gone = [name for name in start_nets if name not in final_nets]

    with open(args.output, "w") as output:
        output.write(f"nets new {len(new)}, removed {len(gone)}, touched {len(touched)}, "
                     f"held and moved by the router {len(moved)}\n")
        for name in sorted(moved):
            before = set(points(start_nets[name][1]))
            after = set(points(final_nets[name][1]))
            changed = (before ^ after) or after or before
            cx = sum(x for x, _ in changed) / len(changed)
            cy = sum(y for _, y in changed) / len(changed)
            nearest = min(new_cells.items(), key=lambda item: abs(item[1][1][0] - cx) + abs(item[1][1][1] - cy)
                          if item[1][1] else float("inf"))
            gap = (abs(nearest[1][1][0] - cx) + abs(nearest[1][1][1] - cy)) / units
            output.write(f"moved {name} at ({cx / units:.1f}, {cy / units:.1f}) um, "
                         f"{gap:.1f} um from new cell {nearest[0]} ({nearest[1][0]})\n")
        for name in sorted(touched):
            output.write(f"touched {name}\n")
        for name in sorted(new):
            output.write(f"new {name}\n")
        for name in sorted(gone):
            output.write(f"removed {name}\n")
    if args.cells:
        with open(args.cells, "w") as output:
            for name in sorted(new_cells):
                output.write(name.replace("\\", "") + "\n")
    print(f"cells added {len(new_cells)}; nets new {len(new)}, removed {len(gone)}, touched {len(touched)}, "
          f"held and moved {len(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
