#!/usr/bin/env python3
"""Checks a metal-only ECO's layout against its start.

Every net whose wiring changed is sorted into cut nets (wiring taken off at
a lost pin), joined and new nets (wiring added for a new pin), and nets
changed otherwise, which fail. Only V1 to M4 may change, the M1 pad of
each V1 via added or taken off must lie within the pins under it, every
pin of a changed net must be joined by its wiring, and new wiring must
touch no pin of another net. Exits 1 on any fault.
"""

import argparse
import sys
from collections import Counter, defaultdict

from eco2_layout import Design, Graph, Library, level, pin_list, touch

CHANGEABLE = {"V1", "M2", "V2", "M3", "V3", "M4"}


def label(inst, pin):
    return pin if inst == "PIN" else f"{inst}/{pin}"


class PinGrid:
    """Cell pins by place, for the search of pins under new wiring."""

    STEP = 5000

    def __init__(self, library, design):
        self.library = library
        self.design = design
        self.cells = defaultdict(list)
        self.shapes = {}
        for inst, (master, origin, orient) in design.components.items():
            if origin is None:
                continue
            width, height = library.macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for bx in range(origin[0] // self.STEP, (origin[0] + width) // self.STEP + 1):
                for by in range(origin[1] // self.STEP, (origin[1] + height) // self.STEP + 1):
                    self.cells[(bx, by)].append(inst)

    def pins(self, inst):
        if inst not in self.shapes:
            master = self.design.components[inst][0]
            self.shapes[inst] = [((inst, pin), self.design.pin_shapes(self.library, inst, pin))
                                 for pin in self.library.macros[master]["pins"]]
        return self.shapes[inst]

    def pin_shapes(self, pin):
        if pin[0] == "PIN":
            return self.design.ports.get(pin[1], [])
        return dict(self.pins(pin[0]))[pin]

    def under(self, layer, rect):
        """Pins with a shape on layer that touches rect."""
        seen = set()
        for bx in range(rect[0] // self.STEP, rect[2] // self.STEP + 1):
            for by in range(rect[1] // self.STEP, rect[3] // self.STEP + 1):
                for inst in self.cells.get((bx, by), []):
                    if inst in seen:
                        continue
                    seen.add(inst)
                    for pin, shapes in self.pins(inst):
                        if any(pin_layer == layer and touch(rect, pin_rect) for pin_layer, pin_rect in shapes):
                            yield pin
        for port, shapes in self.design.ports.items():
            if any(pin_layer == layer and touch(rect, pin_rect) for pin_layer, pin_rect in shapes):
                yield ("PIN", port)


def covered(rect, rects):
    """Whether rects cover rect, point by point on the database grid."""
    x1, y1, x2, y2 = rect
    return all(any(r[0] <= x and x + 1 <= r[2] and r[1] <= y and y + 1 <= r[3] for r in rects)
               for x in range(x1, x2) for y in range(y1, y2))


def within(inner, outer):
    """Whether a wire lies on the centre line of another and inside it."""
    if inner.kind != "wire" or outer.kind != "wire" or inner.layer != outer.layer:
        return False
    (ax, ay, _), (bx, by, _) = outer.points
    return all(min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by)
               and (x == ax == bx or y == ay == by) for x, y, _ in inner.points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = Library(args.lefs[0], args.lefs[1:])
    start = Design(args.start)
    final = Design(args.final)
    faults = []
    lines = []

    if start.head != final.head:
        faults.append("the DEF outside NETS (cells, ports, supply wiring, vias) differs from the start")
    if start.tail != final.tail:
        faults.append("the DEF after NETS differs from the start")

    faults.extend(f"{name}: the net is gone" for name in start.order if name not in final.nets)

    pin_net = {}
    for name in final.order:
        for pin in pin_list(final.nets[name].text):
            pin_net[pin] = name

    cut_nets, joined_nets, new_nets, moved_nets = [], [], [], []
    pads = []
    added_count = Counter()
    removed_count = Counter()
    changed = []
    for name in final.order:
        if name in start.nets and start.nets[name].text == final.nets[name].text:
            continue
        net = final.nets[name].parse(library)
        before = start.nets[name].parse(library) if name in start.nets else None
        old_pins = set(before.pins) if before else set()
        new_pins = set(net.pins)
        old_keys = {element.key(): element for element in before.elements} if before else {}
        new_keys = {element.key(): element for element in net.elements}
        removed = [old_keys[key] for key in old_keys if key not in new_keys]
        added = [new_keys[key] for key in new_keys if key not in old_keys]
        # a held wire that a cut shortened, on a net that gained no pin
        shortened = [] if new_pins - old_pins else \
            [element for element in added if any(within(element, old) for old in removed)]
        added = [element for element in added if element not in shortened]
        changed.append((name, added))
        for element in removed + added:
            if level(library, element) not in CHANGEABLE:
                faults.append(f"{name}: {element.text()} changed on {level(library, element)}")
        for element in removed:
            removed_count[level(library, element)] += 1
        pads.extend(element for element in removed + added if element.kind == "via")
        for element in added:
            added_count[level(library, element)] += 1
        lost = sorted(old_pins - new_pins)
        gained = sorted(new_pins - old_pins)
        if before is None:
            new_nets.append(f"{name}: {len(net.pins)} pins, {len(added)} elements")
        else:
            if removed:
                if lost:
                    cut_nets.append(f"{name}: {len(removed) - len(shortened)} elements off"
                                    + (f" and {len(shortened)} wires shortened" if shortened else "")
                                    + " at " + ", ".join(label(*pin) for pin in lost))
                else:
                    moved_nets.append(f"{name}: {len(removed)} held elements gone without a lost pin")
            elif lost:
                cut_nets.append(f"{name}: no wiring off at " + ", ".join(label(*pin) for pin in lost))
            if added:
                if gained:
                    joined_nets.append(f"{name}: {len(added)} elements to " + ", ".join(label(*pin) for pin in gained))
                else:
                    moved_nets.append(f"{name}: {len(added)} elements added without a new pin")
            if not removed and not added and not lost and not gained:
                moved_nets.append(f"{name}: text differs, wiring and pins equal")

        # opens
        shapes = {pin: final.pin_shapes(library, *pin) for pin in net.pins}
        graph = Graph(library, net.elements, shapes)
        groups = graph.components()
        if len(net.pins) > 1 and len(groups) > 1:
            parts = "; ".join(", ".join(label(*pin) for pin in sorted(group)) for group in groups)
            faults.append(f"{name}: open, pins in {len(groups)} parts ({parts})")
    faults.extend(f"held wiring changed: {entry}" for entry in moved_nets)

    # new wiring against other nets' pins
    grid = PinGrid(library, final)
    for name, added in changed:
        for element in added:
            for layer, rect in element.shapes:
                for pin in grid.under(layer, rect):
                    if pin_net.get(pin) != name:
                        faults.append(f"{name}: short, {element.text()} touches {label(*pin)}"
                                      f" on {pin_net.get(pin, 'no net')}")

    # A V1 via carries an M1 pad, so the M1 mask stays as it was only where
    # each pad of a via added or taken off lies within a pin's M1.
    v1_vias = [via for via in pads if any(layer == "M1" for layer, _ in via.shapes)]
    outside = 0
    for via in v1_vias:
        pad = next(rect for layer, rect in via.shapes if layer == "M1")
        rects = [rect for pin in grid.under("M1", pad) for pin_layer, rect in grid.pin_shapes(pin) if pin_layer == "M1"]
        if not covered(pad, rects):
            outside += 1
            faults.append(f"M1 changed: the pad of {via.text()} reaches beyond the pins under it")
    lines.append(f"V1 vias added or taken off: {len(v1_vias)}, {outside} with an M1 pad beyond the pins under it")

    lines.append(f"cut nets ({len(cut_nets)}):")
    lines.extend(f"  {entry}" for entry in cut_nets)
    lines.append(f"joined nets ({len(joined_nets)}):")
    lines.extend(f"  {entry}" for entry in joined_nets)
    lines.append(f"new nets ({len(new_nets)}):")
    lines.extend(f"  {entry}" for entry in new_nets)
    lines.append(f"held nets with other changes on V1 to M4 ({len(moved_nets)}):")
    lines.extend(f"  {entry}" for entry in moved_nets)
    order = ["V1", "M2", "V2", "M3", "V3", "M4"]
    lines.append("elements added:   " + "  ".join(f"{layer} {added_count[layer]}" for layer in order))
    lines.append("elements removed: " + "  ".join(f"{layer} {removed_count[layer]}" for layer in order))
    lines.append(f"faults ({len(faults)}):")
    lines.extend(f"  {fault}" for fault in faults)
    verdict = "passed" if not faults else "failed"
    lines.append(f"eco check: {verdict}, {len(changed)} nets changed, {len(faults)} faults")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
