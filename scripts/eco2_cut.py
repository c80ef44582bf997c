#!/usr/bin/env python3
"""Netlist edits and cuts of the metal-only ECO on a routed DEF.

Writes the patched DEF (edits applied, lost pins cut off their wiring, no
new wiring yet), the scratch DEF in which the router draws the new
connections, and the list of routed nets with the nets they join.
"""

import argparse
import sys
from collections import defaultdict

from eco2_layout import Design, Element, Graph, Library, Net, element_shapes, level, pin_list, touch

NEW_NET_PREFIX = "eco2_"
JOIN_PREFIX = "eco2_join_"
TAP_PREFIX = "eco2_tap_"
CUT_LAYERS = {"V1", "M2", "V2", "M3", "V3", "M4"}
STACK_LAYERS = {"V1", "M2", "V2", "M3", "V3"}
# shortest held wire that a join lands on; a via pad alone leaves the
# router no room beside the cuts under and over it
TAP_LENGTH = 200


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "disconnect" and len(words) == 3:
                edits.append(("disconnect", words[1], words[2], None))
            elif words[0] == "connect" and len(words) == 4:
                edits.append(("connect", words[1], words[2], words[3]))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return edits


def plain(name):
    return name.replace("\\", "")


class Edit:
    """The edit list applied to the pins of the nets."""

    def __init__(self, design, library, edits):
        self.design = design
        self.library = library
        self.instances = {plain(name): name for name in design.components}
        self.net_names = {plain(name): name for name in design.nets}
        self.pin_net = {}
        for name in design.order:
            for pin in pin_list(design.nets[name].text):
                self.pin_net[pin] = name
        self.removed = defaultdict(list)
        self.added = defaultdict(list)
        self.new_nets = []
        self.faults = []
        for action, inst, pin, net in edits:
            self.apply(action, inst, pin, net)

    def apply(self, action, inst, pin, net):
        inst_name = self.instances.get(plain(inst))
        if inst_name is None:
            self.faults.append(f"{action} {inst} {pin}: no such instance")
            return
        master = self.design.components[inst_name][0]
        if pin not in self.library.macros[master]["pins"]:
            self.faults.append(f"{action} {inst} {pin}: {master} has no pin {pin}")
            return
        key = (inst_name, pin)
        if action == "disconnect":
            current = self.pin_net.get(key)
            if current is None:
                self.faults.append(f"disconnect {inst} {pin}: the pin is on no net")
                return
            self.removed[current].append(key)
            del self.pin_net[key]
            return
        if key in self.pin_net:
            self.faults.append(f"connect {inst} {pin} {net}: the pin is still on {self.pin_net[key]}")
            return
        net_name = self.net_names.get(plain(net))
        if net_name is None:
            if not net.startswith(NEW_NET_PREFIX) or net.startswith((JOIN_PREFIX, TAP_PREFIX)):
                self.faults.append(f"connect {inst} {pin} {net}: no such net, and a new net is named "
                                   f"{NEW_NET_PREFIX}* (not {JOIN_PREFIX}* or {TAP_PREFIX}*)")
                return
            net_name = net
            self.net_names[plain(net)] = net
            self.new_nets.append(net)
        self.added[net_name].append(key)
        self.pin_net[key] = net_name


def centre(shapes):
    xs = [value for _, rect in shapes for value in (rect[0], rect[2])]
    ys = [value for _, rect in shapes for value in (rect[1], rect[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def label(pin):
    return pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


# cuts

def cut(library, design, net, lost):
    """Takes the lost pins off the net's wiring.

    Returns the elements that go, those of them on the lost pins, the wires
    that are shortened (index and new element) and the stumps, M4 wires
    left under a via to M5 that the cut made dead ends (index and box).
    """
    kept = [pin for pin in net.pins if pin not in lost]
    elements = net.elements
    graph = Graph(library, elements, {pin: design.pin_shapes(library, *pin) for pin in net.pins})
    removed = set()
    for index, element in enumerate(elements):
        if graph.pin_touch.get(index, set()) & set(lost):
            if level(library, element) not in CUT_LAYERS:
                raise RuntimeError(f"{net.name}: {element.text()} reaches a lost pin from above M4")
            removed.add(index)
    on_pins = set(removed)

    def holders(index):
        return [other for other in graph.adjacent[index] if other not in removed and elements[other].kind != "rect"]

    def joined(indices):
        return all(b in graph.adjacent[a] for position, a in enumerate(indices) for b in indices[position + 1:])

    # The stub is pruned from the cut upwards. An element on V1 to M4 that
    # reaches no kept pin goes once the elements that still hold it all
    # touch one another, so that it joins nothing. A patch goes with the
    # last element that it sits on, and an M4 wire under a via to M5 stays
    # with that via.
    def removable(index):
        element = elements[index]
        if level(library, element) not in CUT_LAYERS or graph.pin_touch.get(index, set()) - set(lost):
            return False
        if element.kind == "rect":
            return not holders(index)
        held_by = holders(index)
        if element.layer == "M4" and element.kind != "via" \
                and any(level(library, elements[other]) not in CUT_LAYERS for other in held_by):
            return False
        return joined(held_by)

    queue = [other for index in removed for other in graph.adjacent[index]]
    while queue:
        index = queue.pop()
        if index not in removed and removable(index):
            removed.add(index)
            queue.extend(graph.adjacent[index])

    # a net left with a single pin and no wiring above M4 keeps no wiring
    if len(kept) < 2 and all(level(library, element) in CUT_LAYERS for element in elements):
        removed = set(range(len(elements)))
        return removed, on_pins, {}, []

    # A wire whose end the cut freed is shortened to the last element that
    # still holds it.
    near = {other for index in removed for other in graph.adjacent[index]} - removed
    trimmed = {}
    for index in sorted(near):
        element = elements[index]
        if element.kind != "wire" or level(library, element) not in CUT_LAYERS:
            continue
        shorter = trim(library, element, [elements[other] for other in holders(index)],
                       [shape for pin in graph.pin_touch.get(index, set()) - set(lost)
                        for shape in design.pin_shapes(library, *pin)])
        if shorter is not None:
            trimmed[index] = shorter
    for index in near:
        if elements[index].kind == "rect" and index not in removed:
            rect = elements[index].shapes[0][1]
            still = [other for other in graph.adjacent[index] if other not in removed and elements[other].kind != "rect"]
            if all(not touches_layer(trimmed.get(other, elements[other]), elements[index].layer, rect) for other in still):
                removed.add(index)

    # A stump is drawn as the box of its M4, with its patches and the pad
    # of the via over it.
    stumps = []
    for index in sorted(near - removed):
        element = elements[index]
        if element.kind == "wire" and element.layer == "M4" \
                and any(level(library, elements[other]) not in CUT_LAYERS for other in holders(index)) \
                and all(level(library, elements[other]) not in CUT_LAYERS or other in removed
                        for other in graph.adjacent[index] if elements[other].kind != "rect"):
            boxes = [shape for other in [index] + sorted(graph.adjacent[index]) if other not in removed
                     for layer, shape in elements[other].shapes if layer == "M4"]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            stumps.append((index, box))

    parts = [group for group in graph.components(frozenset(removed)) if group & set(kept)]
    if len(kept) >= 2 and len(parts) != 1:
        raise RuntimeError(f"{net.name}: the cut leaves its pins in {len(parts)} parts")
    return removed, on_pins, trimmed, stumps


def touches_layer(element, layer, rect):
    return any(shape_layer == layer and touch(shape, rect) for shape_layer, shape in element.shapes)


def trim(library, wire, holders, pin_shapes):
    """The wire cut back to the span of what still touches it, or None."""
    (x1, y1, _), (x2, y2, _) = wire.points
    _, box = wire.shapes[0]
    horizontal = y1 == y2
    axis = 0 if horizontal else 1
    start, end = sorted((wire.points[0][axis], wire.points[1][axis]))
    contacts = []
    for holder in holders:
        if not any(layer == wire.layer and touch(shape, box) for layer, shape in holder.shapes):
            continue
        first = holder.points[0]
        if holder.kind == "wire" and (holder.points[1][1] == first[1]) == horizontal \
                and first[1 - axis] == wire.points[0][1 - axis]:
            # a wire in line holds this one over the part that they share
            contacts.extend(min(max(point[axis], start), end) for point in holder.points)
        else:
            contacts.append(first[axis])
    for layer, shape in pin_shapes:
        if layer == wire.layer and touch(shape, box):
            return None
    if not contacts:
        return None
    new_low = max(start, min(contacts))
    new_high = min(end, max(contacts))
    if (new_low, new_high) == (start, end) or new_low >= new_high:
        return None
    if horizontal:
        points = [(new_low, y1, None), (new_high, y1, None)]
    else:
        points = [(x1, new_low, None), (x1, new_high, None)]
    shorter = Element("wire", wire.layer, points, taper=wire.taper)
    shorter.shapes = element_shapes(library, shorter)
    return shorter


# joins

def nearest_pin(library, design, kept, pin, clock):
    """The kept pin nearest to a new pin; a clock joins a register's or macro's input."""
    x, y = centre(design.pin_shapes(library, *pin))
    best = None
    for candidate in kept:
        if clock and (candidate[0] == "PIN" or not is_input(library, design, candidate)):
            continue
        cx, cy = centre(design.pin_shapes(library, *candidate))
        distance = abs(cx - x) + abs(cy - y)
        if best is None or distance < best[0]:
            best = (distance, candidate)
    return best


def is_input(library, design, pin):
    master = design.components[pin[0]][0]
    return library.macros[master]["direction"].get(pin[1], "INPUT") == "INPUT"


def taps(library, design, net, kept, clock):
    """Held wires that a join may land on, each with a note for the report.

    A clock takes the M4 wires that a sink's via stack reaches through V1 to
    V3. Where a leaf has none, and for every other net, each wire on M2 to M4
    serves.
    """
    graph = Graph(library, net.elements, {pin: design.pin_shapes(library, *pin) for pin in kept})
    long_enough = [index for index, element in enumerate(net.elements)
                   if element.kind == "wire" and element.layer in ("M2", "M3", "M4") and length(element) >= TAP_LENGTH]
    found = []
    for sink in kept if clock else []:
        if sink[0] == "PIN" or not is_input(library, design, sink):
            continue
        stack = [index for index in range(len(net.elements)) if sink in graph.pin_touch.get(index, set())]
        seen = set(stack)
        while stack:
            index = stack.pop()
            element = net.elements[index]
            if element.kind == "wire" and element.layer == "M4":
                if index in long_enough:
                    found.append((element, element.shapes[0][1], f" above {label(sink)}"))
                continue
            if level(library, element) not in STACK_LAYERS:
                continue
            for other in graph.adjacent[index]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
    return found or [(net.elements[index], net.elements[index].shapes[0][1], "") for index in long_enough]


def length(element):
    (x1, y1, _), (x2, y2, _) = element.points
    return abs(x2 - x1) + abs(y2 - y1)


def distance_to(point, rect):
    x, y = point
    return max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--route-nets", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.lefs[0], args.lefs[1:])
    design = Design(args.def_file)
    edit = Edit(design, library, read_edits(args.edits))
    if edit.faults:
        for fault in edit.faults:
            print(f"edit: {fault}")
        sys.exit(f"edits: {len(edit.faults)} faults")

    report = []
    joins = defaultdict(list)
    taken = []
    for name in sorted(set(edit.removed) | set(edit.added)):
        if name in edit.new_nets:
            continue
        net = design.nets[name].parse(library)
        lost = edit.removed.get(name, [])
        kept = [pin for pin in net.pins if pin not in lost]
        stumps = []
        if lost:
            try:
                removed, on_pins, trimmed, stumps = cut(library, design, net, lost)
            except RuntimeError as error:
                sys.exit(f"cut: {error}")
            layers = defaultdict(int)
            for index in removed:
                layers[level(library, net.elements[index])] += 1
            summary = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
            if trimmed:
                summary += f", {len(trimmed)} wires shortened"
            stumps = [(trimmed.get(index, net.elements[index]), box) for index, box in stumps]
            for index in sorted((removed - on_pins) | set(trimmed)):
                taken.append((name, net.elements[index], trimmed.get(index)))
            net.elements = [trimmed.get(index, element) for index, element in enumerate(net.elements)
                            if index not in removed]
            report.append(f"cut {name} at " + ", ".join(label(pin) for pin in lost)
                          + f": {summary or 'no wiring'}, {len(kept)} pins kept"
                          + (f", {len(stumps)} dead ends under M5" if stumps else ""))

        # Each new pin joins the held wire nearest to it, and a clock pin
        # the M4 wire nearest to it above a sink of its leaf. A dead end that
        # the cut left under M5 comes first, since the join brings it back
        # into use. Without held wire a new pin joins the nearest pin.
        clock = net.use() == "CLOCK"
        wires = [(stump, box, " left by the cut") for stump, box in stumps] or taps(library, design, net, kept, clock)
        for pin in edit.added.get(name, []):
            point = centre(design.pin_shapes(library, *pin))
            if wires:
                wire, box, note = min(wires, key=lambda tap: distance_to(point, tap[1]))
                target = ("tap", wire.layer, box)
                report.append(f"join {label(pin)} to {name} on {wire.text()}{note}, "
                              f"{distance_to(point, box) / 1000:.2f} um")
            else:
                found = nearest_pin(library, design, kept, pin, clock)
                if found is None:
                    sys.exit(f"join: {name} has no pin for {label(pin)} to join")
                target = ("pin", found[1])
                report.append(f"join {label(pin)} to {name} at {label(found[1])}, {found[0] / 1000:.2f} um")
            joins[(name, target)].append(pin)
        net.pins = kept + edit.added.get(name, [])
        net.text = None

    for name in edit.new_nets:
        net = Net(name, None)
        net.pins = edit.added[name]
        net.properties = [["USE", "SIGNAL"]]
        design.nets[name] = net
        design.order.append(name)
        report.append(f"new net {name}: " + ", ".join(label(pin) for pin in net.pins))

    design.write(args.patched)

    # In the scratch layout each join is a net of its own, from its target
    # to its new pins, and the held net keeps all of its wiring. The router
    # sees that wiring as another net's, and the join's wire meets it only
    # once spliced. A tap is a port drawn on the held wire.
    routed = []
    tap_shapes = {}
    for number, ((name, target), pins) in enumerate(sorted(joins.items(), key=lambda item: item[0][0])):
        held = design.nets[name]
        join = Net(f"{JOIN_PREFIX}{number}", None)
        join.properties = [words for words in held.properties if words[0] in ("USE", "NONDEFAULTRULE")]
        if target[0] == "pin":
            join.pins = [target[1]] + pins
            held.pins = [pin for pin in held.pins if pin != target[1]]
        else:
            tap = f"{TAP_PREFIX}{number}"
            design.add_port(tap, join.name, held.use(), target[1], target[2])
            join.pins = [("PIN", tap)] + pins
            tap_shapes[join.name] = target[1:]
        held.pins = [pin for pin in held.pins if pin not in pins]
        design.nets[join.name] = join
        design.order.append(join.name)
        routed.append((join.name, name))
    routed.extend((name, name) for name in edit.new_nets)
    design.write(args.scratch)

    with open(args.route_nets, "w") as handle:
        for name, held in routed:
            if name in tap_shapes:
                layer, rect = tap_shapes[name]
                handle.write(f"{name} {held} {layer} " + " ".join(str(value) for value in rect) + "\n")
            else:
                handle.write(f"{name} {held}\n")
    # Wiring that the cut took off, which the route stage may put back where
    # taking it off broke a rule: one line a shape, then the element and,
    # for a shortened wire, what is left of it. A via on a lost pin never
    # comes back.
    with open(args.removed, "w") as handle:
        for number, (name, element, shorter) in enumerate(taken):
            for layer, rect in element.shapes:
                handle.write(f"{number} {name} {layer} " + " ".join(str(value) for value in rect)
                             + f" | {element.text()} | {shorter.text() if shorter else ''}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
