#!/usr/bin/env python3
"""Holds the placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
# core outline of each level, fixed at its RTL freeze, in um
FROZEN_CORE = {
    "kampala_bdt": (221.076, 149.040),
    "kampala_bdt_6lanes": (228.528, 153.360),
    "kampala_bdt_6lanes_1g2": (228.528, 153.360),
    "kampala_bdt_6lanes_1g2_eco2": (228.528, 153.360),
}
# flow settings read after flow/settings.tcl, where a level has more than
# its own file
LEVEL_SETTINGS = {
    "kampala_bdt_6lanes_1g2": ["kampala_bdt_6lanes", "kampala_bdt_6lanes_1g2"],
    "kampala_bdt_6lanes_1g2_eco2": ["kampala_bdt_6lanes", "kampala_bdt_6lanes_1g2"],
}
# an ECO level keeps its base level's floorplan and settings, and is judged
# on its final layout
ECO_BASE = {
    "kampala_bdt_eco1": "kampala_bdt",
    "kampala_bdt_6lanes_eco1": "kampala_bdt_6lanes",
}
GRID_TRACK_SHARE = 0.20
TOP_LAYER = 7
CORE_CHAINS = 16
REGISTER_CHAINS = 1
LINK_BITS = 64

PIN_EDGES = [
    (r"west_", "left"),
    (r"east_", "right"),
    (r"hit_|clk_core$|rst_core_n$|scan_", "bottom"),
    (r"trig_|reg_|clk_reg$|rst_reg_n$", "top"),
]

# farthest a port register may sit from its pin, in um (Manhattan), as the
# specification derives it for each interface at SS
PORT_REACH = [
    ("links", r"(west|east)_", 65.0),
    ("hit input", r"hit_", 125.0),
    ("trigger output", r"trig_", 155.0),
]
# At 832 ps the hit input and trigger output lose 168 ps of budget, while
# the links keep the 350 ps that the neighbor assumes.
PORT_REACH_BY_LEVEL = {
    "kampala_bdt_6lanes_1g2": [
        ("links", r"(west|east)_", 65.0),
        ("hit input", r"hit_", 40.0),
        ("trigger output", r"trig_", 70.0),
    ],
    "kampala_bdt_6lanes_1g2_eco2": [
        ("links", r"(west|east)_", 65.0),
        ("hit input", r"hit_", 40.0),
        ("trigger output", r"trig_", 70.0),
    ],
}

TREE, RING, BANK, MAP = "fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128"

# min width, wide spacing and track pitch of the strap layers, in um
STRAP_LAYERS = {"M5": (0.024, 0.072, 0.048), "M6": (0.032, 0.072, 0.064), "M7": (0.032, 0.072, 0.064)}
VERTICAL = {"M5", "M7"}


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def figure(self, text):
        print(f"     {text}")


def read_settings(paths):
    settings = {}
    lines = "\n".join(Path(path).read_text() for path in paths).splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        # a braced list, which may run over several lines
        match = re.match(r"\s*set\s+(\w+)\s+\{(.*)$", line)
        if match:
            body = match.group(2)
            depth = 1 + body.count("{") - body.count("}")
            while depth > 0 and index < len(lines):
                body += "\n" + lines[index]
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            settings[match.group(1)] = body[:body.rfind("}")].strip()
            continue

        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef(folder):
    """Size and class of every master, and the direction and use of its pins."""
    sizes, pins = {}, {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = [words[1], None, None]
                pins[words[1]] = {}
            elif master and words[0] == "PIN":
                pin = pins[master[0]][words[1]] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "END" and len(words) == 2:
                pin = None
            elif master and words[0] == "CLASS" and master[2] is None:
                master[2] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                master[1] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master[0]:
                sizes[master[0]] = (master[1], master[2])
                master = None
    return sizes, pins


def statements(text, section):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r"^\s*- ", match.group(1), flags=re.M) if part.strip()]


class Design:
    def __init__(self, path, sizes):
        self.path = path
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)

        rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count, _, step, _ = (float(v) for v in match.groups())
            rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.row_height = 0.27
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[1] for r in rows) + self.row_height)

        self.components = {}
        for body in statements(text, "COMPONENTS"):
            words = body.split()
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", body)
            status = place.group(1) if place else None
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4))
            size, kind = sizes.get(master, (None, None))
            if size is None:
                raise SystemExit(f"check_floorplan: no LEF size for {master}")
            width, height = size
            if location and location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {"master": master, "kind": kind, "location": location,
                                     "status": status, "width": width, "height": height}

        self.pins = {}
        for body in statements(text, "PINS"):
            name = body.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", body)
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            shape = re.search(r"\+ LAYER \S+ (?:\+ MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
            orient = re.search(r"\+ (?:PLACED|FIXED) \( \S+ \S+ \) (\S+)", body)
            self.pins[name] = {
                "special": "+ SPECIAL" in body,
                "direction": direction.group(1) if direction else None,
                "layers": set(re.findall(r"\+ LAYER (\S+)", body)),
                "location": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None,
                "layer": layer.group(1) if layer else None,
                "shape": tuple(float(v) / self.dbu for v in shape.groups()) if shape else None,
                "orient": orient.group(1) if orient else None,
            }

        self.nets = {}
        self.net_of = {}
        for body in statements(text, "NETS"):
            name = body.split()[0]
            terms = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            self.nets[name] = terms
            for inst, pin in terms:
                self.net_of[(inst, pin)] = name

        self.special_layers = set()
        self.stripes = []
        for body in statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", body))
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.stripes.append((layer, int(width) / self.dbu, *(float(v) / self.dbu for v in (x1, y1, x2, y2))))
        self.via_layers = set()
        for body in statements(text, "VIAS"):
            for group in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body):
                self.via_layers.update(group)
            self.via_layers.update(re.findall(r"\+ RECT (\S+) \(", body))

    def box(self, name):
        component = self.components[name]
        x, y, _ = component["location"]
        return (x, y, x + component["width"], y + component["height"])

    def macros(self, master=None):
        found = [name for name, c in self.components.items()
                 if c["kind"] and c["kind"].startswith("BLOCK") and (master is None or c["master"] == master)]
        return sorted(found, key=natural_key)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def latest(results, stages):
    for stage in stages:
        path = os.path.join(results, stage + ".def")
        if os.path.exists(path):
            return path
    return None


def check_utilization(design, settings, frozen_core, results):
    cells = macros = 0.0
    scan = plain = 0
    for component in design.components.values():
        area = component["width"] * component["height"]
        if component["kind"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" not in component["kind"] and "ENDCAP" not in component["kind"]:
            cells += area
        if component["master"].startswith("SDFH"):
            scan += 1
        elif re.match(r"(DFF|DHL|DLL)", component["master"]):
            plain += 1
    lx, ly, ux, uy = design.core
    width, height = ux - lx, uy - ly
    utilization = (cells + macros) / (width * height)
    results.figure(f"core {width:.3f} x {height:.3f} um, die {design.die[2]:.3f} x {design.die[3]:.3f} um")
    results.figure(f"cells {cells:.1f} um2 after the scan swap, macros {macros:.1f} um2, {scan} scan flops")
    results.report("scan swap", plain == 0 and scan > 0, f"{scan} scan flops, {plain} flops without scan")
    results.report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
                   and settings.get("core_utilization") == UTILIZATION,
                   f"{100 * utilization:.2f}% of the core after the scan swap, target {100 * UTILIZATION:.0f}%, "
                   f"setting {settings.get('core_utilization')}")
    aspect = width / height
    results.report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and settings.get("core_aspect") == ASPECT,
                   f"width over height {aspect:.3f}, target {ASPECT}")
    frozen = (settings.get("core_width_frozen"), settings.get("core_height_frozen"))
    results.report("frozen outline", frozen == frozen_core
                   and abs(width - frozen_core[0]) < 0.001 and abs(height - frozen_core[1]) < 0.001,
                   f"core {width:.3f} x {height:.3f} um, frozen {frozen_core[0]:.3f} x {frozen_core[1]:.3f} um, "
                   f"settings {frozen[0]} x {frozen[1]}")


def check_macros(design, settings, results):
    lx, ly, ux, uy = design.core
    names = design.macros()
    counts = {master: len(design.macros(master)) for master in (TREE, RING, BANK, MAP)}
    results.report("macro count", counts == {TREE: 3, RING: 2, BANK: 3, MAP: 1} and len(names) == 9,
                   ", ".join(f"{count} {master}" for master, count in counts.items()))
    for name in names:
        box = design.box(name)
        component = design.components[name]
        results.figure(f"macro {name} {component['master']} at ({box[0]:.3f}, {box[1]:.3f}) "
                       f"{component['location'][2]}")

    turned = [name for name in names if design.components[name]["location"][2] not in ("N", "FN")]
    results.report("macro orientation", not turned,
                   "every macro is R0 or MY" if not turned else "turned by 90 or flipped: " + " ".join(turned))

    overlaps = []
    for index, first in enumerate(names):
        a = design.box(first)
        if a[0] < lx - 1e-3 or a[1] < ly - 1e-3 or a[2] > ux + 1e-3 or a[3] > uy + 1e-3:
            overlaps.append(f"{first} outside the core")
        for second in names[index + 1:]:
            b = design.box(second)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first} overlaps {second}")
    results.report("macro overlap", not overlaps, "none" if not overlaps else "; ".join(overlaps))

    def pins_face(name):
        return "west" if design.components[name]["location"][2] == "N" else "east"

    problems = []
    edge = 0.05
    for name in design.macros(TREE):
        box = design.box(name)
        if abs(box[3] - uy) > edge:
            problems.append(f"{name} not on the north edge")
        channel = settings["tree_channel"]
        if pins_face(name) == "west":
            free = (box[0] - channel, box[1], box[0], box[3])
        else:
            free = (box[2], box[1], box[2] + channel, box[3])
        # A neighbor flush with the far side of the channel only touches it. The
        # tolerance absorbs the rounding of DEF units to microns.
        for other in names:
            b = design.box(other)
            if (other != name and b[0] < free[2] - 1e-3 and free[0] + 1e-3 < b[2]
                    and b[1] < free[3] - 1e-3 and free[1] + 1e-3 < b[3]):
                problems.append(f"{other} stands in the pin channel of {name}")
    rings = design.macros(RING)
    for name in rings:
        box = design.box(name)
        if abs(box[3] - uy) > edge or box[0] < (lx + ux) / 2:
            problems.append(f"{name} not in the north-east")
    if len(rings) == 2:
        west, east = sorted(rings, key=lambda n: design.box(n)[0])
        if pins_face(west) != "east" or pins_face(east) != "west":
            problems.append("ring memories do not face their channel")
    for name in design.macros(BANK):
        if abs(design.box(name)[1] - ly) > edge:
            problems.append(f"{name} not on the south edge")
    for name in design.macros(MAP):
        box = design.box(name)
        if abs(box[0] - lx) > edge or abs(box[1] - ly) > edge:
            problems.append(f"{name} not flush in the south-west corner")
        if pins_face(name) != "east":
            problems.append(f"{name} pins do not face east")
    results.report("macro placement", not problems, "as planned" if not problems else "; ".join(problems))


def check_keepouts(design, settings, results):
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    zones = []
    for name in design.macros():
        x0, y0, x1, y1 = design.box(name)
        zones.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    unplaced = 0
    tolerance = 1e-3
    for name, component in design.components.items():
        if component["kind"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            unplaced += 1
            continue
        x0, y0, x1, y1 = design.box(name)
        for macro, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - tolerance and zx0 + tolerance < x1 and y0 < zy1 - tolerance and zy0 + tolerance < y1:
                intruders.append(f"{name} in the keep-out of {macro}")
    detail = f"no cell within {halo_x} um (x) or {halo_y} um (y) of a macro"
    if intruders:
        detail = f"{len(intruders)} cells inside: " + "; ".join(intruders[:5])
    results.report("keep-outs", not intruders and unplaced == 0,
                   detail + (f", {unplaced} cells unplaced" if unplaced else ""))


def pin_edge(design, location):
    x, y = location
    _, _, width, height = design.die
    distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    return min(distances, key=distances.get)


def check_pins(design, results):
    wrong = []
    sides = defaultdict(int)
    map_top = max((design.box(name)[3] for name in design.macros(MAP)), default=0.0)
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        port = name.replace("\\", "")
        if pin["location"] is None:
            wrong.append(f"{port} unplaced")
            continue
        expected = None
        for pattern, edge in PIN_EDGES:
            if re.match(pattern, port):
                expected = edge
                break
        edge = pin_edge(design, pin["location"])
        sides[edge] += 1
        if expected is None:
            wrong.append(f"{port} has no planned edge")
        elif edge != expected:
            wrong.append(f"{port} on the {edge} edge, planned {expected}")
        elif expected == "left" and pin["location"][1] < map_top:
            wrong.append(f"{port} beside the neighbor map")
    results.figure("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))
    results.report("pin sides", not wrong, "every port on its planned edge" if not wrong else "; ".join(wrong[:8]))


def pin_box(pin):
    x0, y0, x1, y1 = pin["shape"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[pin["orient"]]
    corners = [turn(x0, y0), turn(x1, y1)]
    x, y = pin["location"]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def link_pairs():
    pairs = []
    for bit in range(LINK_BITS):
        pairs.append((f"west_in_data[{bit}]", f"east_out_data[{bit}]"))
        pairs.append((f"west_out_data[{bit}]", f"east_in_data[{bit}]"))
    pairs.append(("west_in_valid", "east_out_valid"))
    pairs.append(("west_out_valid", "east_in_valid"))
    return pairs


def check_slot_pins(design, table, results):
    """Every pin as the pin table of the slot gives it: same layer and box."""
    wanted = {}
    with open(table) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, layer, *box = line.split()
            wanted[name] = (layer, tuple(float(value) for value in box))
    problems = []
    placed = {name.replace("\\", ""): pin for name, pin in design.pins.items() if not pin["special"]}
    for name in sorted(set(wanted) | set(placed), key=natural_key):
        if name not in placed or placed[name]["location"] is None or placed[name]["shape"] is None:
            problems.append(f"{name} not placed")
            continue
        if name not in wanted:
            problems.append(f"{name} not in the table")
            continue
        layer, box = wanted[name]
        actual = pin_box(placed[name])
        if placed[name]["layer"] != layer or max(abs(a - b) for a, b in zip(actual, box)) > 0.0005:
            problems.append(f"{name} on {placed[name]['layer']} at ({actual[0]:.3f}, {actual[1]:.3f}), "
                            f"table {layer} at ({box[0]:.3f}, {box[1]:.3f})")
    results.report("slot pins", not problems,
                   f"each of {len(wanted)} pins on the layer, place and shape of {table}" if not problems
                   else f"{len(problems)} pins differ: " + "; ".join(problems[:4]))


def check_link_pins(design, results):
    pins = {name.replace("\\", ""): pin for name, pin in design.pins.items() if not pin["special"]}
    _, _, die_ux, _ = design.die
    tolerance = 0.5 / design.dbu
    problems = []
    heights = []
    layers = set()
    for west, east in link_pairs():
        missing = [name for name in (west, east)
                   if name not in pins or pins[name]["location"] is None or pins[name]["shape"] is None]
        if missing:
            problems.append(" and ".join(missing) + " missing or unplaced")
            continue
        west_box, east_box = pin_box(pins[west]), pin_box(pins[east])
        if abs(west_box[0]) > tolerance:
            problems.append(f"{west} not on the west edge")
        if abs(east_box[2] - die_ux) > tolerance:
            problems.append(f"{east} not on the east edge")
        west_center = (west_box[1] + west_box[3]) / 2
        east_center = (east_box[1] + east_box[3]) / 2
        if abs(west_center - east_center) > tolerance:
            problems.append(f"{west} at y {west_center:.3f}, {east} at y {east_center:.3f}")
        if pins[west]["layer"] != pins[east]["layer"]:
            problems.append(f"{west} on {pins[west]['layer']}, {east} on {pins[east]['layer']}")
        west_size = (west_box[2] - west_box[0], west_box[3] - west_box[1])
        east_size = (east_box[2] - east_box[0], east_box[3] - east_box[1])
        if any(abs(a - b) > tolerance for a, b in zip(west_size, east_size)):
            problems.append(f"{west} is {west_size[0]:.3f} x {west_size[1]:.3f} um, "
                            f"{east} {east_size[0]:.3f} x {east_size[1]:.3f} um")
        heights.append(west_center)
        layers.add(pins[west]["layer"])
    count = len(link_pairs())
    if heights:
        levels = sorted(set(round(y, 3) for y in heights))
        step = min((b - a for a, b in zip(levels, levels[1:])), default=0.0)
        results.figure(f"link pins: {len(heights)} of {count} pairs, west pins at y {levels[0]:.3f} to "
                       f"{levels[-1]:.3f} um on {' '.join(sorted(layers))}, at least {step:.3f} um apart")
    results.report("link pin pairs", not problems,
                   f"each of {count} west pins level with its east partner, same layer and shape"
                   if not problems else f"{len(problems)} fault{'s' * (len(problems) > 1)}: " + "; ".join(problems[:6]))


def port_registers(design, masters, port):
    """Registers that the port feeds or that drive it, through buffers and inverters, and
    for an output, whether its driver is a register, a tie cell or other logic."""
    net = design.net_of.get(("PIN", port))
    found, seen = [], set()
    if net is None:
        return found, "unconnected"
    if design.pins[port]["direction"] == "INPUT":
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    continue
                if masters[inst].startswith("SDFH") and pin == "D":
                    found.append(inst)
                elif pin == "A" and buffer_like(masters[inst]):
                    output = design.net_of.get((inst, "Y"))
                    if output:
                        stack.append(output)
        return found, "input"
    while net is not None and net not in seen:
        seen.add(net)
        driver = [(inst, pin) for inst, pin in design.nets.get(net, [])
                  if inst != "PIN" and pin in ("Y", "QN", "H", "L")]
        if not driver:
            return found, "undriven"
        inst, pin = driver[0]
        if masters[inst].startswith("SDFH"):
            return [inst], "register"
        if masters[inst].startswith("TIE"):
            return found, "tie"
        if not buffer_like(masters[inst]):
            return found, "logic " + inst
        net = design.net_of.get((inst, "A"))
    return found, "undriven"


def check_port_registers(design, reaches, results):
    pins = {name: pin for name, pin in design.pins.items() if not pin["special"] and pin["location"]}
    masters = {name: c["master"] for name, c in design.components.items()}
    problems = []
    for interface, pattern, reach in reaches:
        distances = []
        for name, pin in sorted(pins.items(), key=lambda item: natural_key(item[0])):
            if not re.match(pattern, name):
                continue
            registers, kind = port_registers(design, masters, name)
            if kind.startswith("logic") or kind == "undriven":
                problems.append(f"{name} is driven by {kind}, not by a register")
            x0, y0, x1, y1 = pin_box(pin) if pin["shape"] else (*pin["location"], *pin["location"])
            px, py = (x0 + x1) / 2, (y0 + y1) / 2
            for register in registers:
                if design.components[register]["location"] is None:
                    problems.append(f"{register} unplaced")
                    continue
                bx0, by0, bx1, by1 = design.box(register)
                distance = abs((bx0 + bx1) / 2 - px) + abs((by0 + by1) / 2 - py)
                distances.append((distance, name, register))
        if not distances:
            problems.append(f"no register found at the {interface} pins")
            continue
        distances.sort()
        far = [item for item in distances if item[0] > reach]
        results.figure(f"{interface}: {len(distances)} port registers, {distances[len(distances) // 2][0]:.1f} um "
                       f"from their pins at the median, {distances[-1][0]:.1f} um at most "
                       f"({distances[-1][1]}), limit {reach:.0f} um")
        for distance, name, register in far[::-1][:4]:
            problems.append(f"{register} {distance:.1f} um from {name}, limit {reach:.0f} um")
        if len(far) > 4:
            problems.append(f"{len(far) - 4} more {interface} registers beyond {reach:.0f} um")
    results.report("port registers", not problems,
                   "every register of the links, the hit input and the trigger output within its "
                   "interface's distance of its pin" if not problems else "; ".join(problems[:8]))


def check_layers(design, settings, results):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(part) for part in str(settings.get(key, "")).split("-"))
        if low is None or high is None or low < 1 or high > TOP_LAYER:
            problems.append(f"{key} {settings.get(key)}")
    used = set(design.special_layers) | design.via_layers
    for pin in design.pins.values():
        used |= pin["layers"]
    above = sorted(layer for layer in used if layer_number(layer) is not None and
                   (layer.startswith("M") and layer_number(layer) > TOP_LAYER or
                    layer.startswith("V") and layer_number(layer) >= TOP_LAYER))
    if above:
        problems.append("shapes on " + " ".join(above))
    results.report("routing layers", not problems,
                   f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, "
                   f"pins and grid on M1 to M{TOP_LAYER}" if not problems else "; ".join(problems))


def check_grid(design, results):
    lx, ly, ux, uy = design.core
    used = {layer: 0.0 for layer in STRAP_LAYERS}
    for layer, width, x1, y1, x2, y2 in design.stripes:
        if layer not in STRAP_LAYERS:
            continue
        min_width, spacing, pitch = STRAP_LAYERS[layer]
        if layer in VERTICAL:
            length = max(0.0, min(max(y1, y2), uy) - max(min(y1, y2), ly))
        else:
            length = max(0.0, min(max(x1, x2), ux) - max(min(x1, x2), lx))
        used[layer] += (width + 2 * spacing + min_width) / pitch * length
    blocked = total = 0.0
    parts = []
    for layer, (min_width, spacing, pitch) in STRAP_LAYERS.items():
        tracks = ((ux - lx) if layer in VERTICAL else (uy - ly)) / pitch
        length = (uy - ly) if layer in VERTICAL else (ux - lx)
        parts.append(f"{layer} {100 * used[layer] / (tracks * length):.1f}%")
        blocked += used[layer] / length
        total += tracks
    if not any(used.values()):
        results.report("grid tracks", False, f"no stripe on {', '.join(STRAP_LAYERS)} in {design.path}")
        return
    share = blocked / total
    results.report("grid tracks", share <= GRID_TRACK_SHARE,
                   f"{100 * share:.1f}% of the M5 to M7 tracks under straps and their spacing "
                   f"({', '.join(parts)}), limit {100 * GRID_TRACK_SHARE:.1f}%")


def buffer_like(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def inverting(master):
    return re.match(r"(INV|CKINV)", master) is not None


def check_chains(design, results):
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    masters = {name: c["master"] for name, c in design.components.items()}

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Y", "QN", "GCLK", "H", "L"):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = design.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            name, pin = source
            if name == "PIN":
                return pin
            master = masters[name]
            if master.startswith("ICG"):
                net = design.net_of.get((name, "CLK"))
            elif buffer_like(master):
                net = design.net_of.get((name, "A"))
            else:
                return None
        return None

    passed = set()

    def reached(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "A" and buffer_like(masters[inst]):
                    passed.add(inst)
                    out = design.net_of.get((inst, "Y"))
                    if out:
                        stack.append(out)
        return found

    problems = []
    lengths = {}
    clocks_of_chain = {}
    stitched = set()
    count = CORE_CHAINS + REGISTER_CHAINS
    for index in range(count):
        port_in = f"scan_in[{index}]"
        net = design.net_of.get(("PIN", port_in))
        chain, clocks, last = [], set(), None
        while net is not None:
            targets = reached(net)
            if len(targets) != 1:
                problems.append(f"chain {index} forks or breaks after {last or port_in} ({len(targets)} loads)")
                break
            inst, pin = targets[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if inst not in flops or inst in stitched:
                problems.append(f"chain {index} reaches {inst} twice or off a scan flop")
                break
            stitched.add(inst)
            chain.append(inst)
            clocks.add(clock_of(inst))
            last = inst
            net = design.net_of.get((inst, "QN"))
        lengths[index] = len(chain)
        clocks_of_chain[index] = clocks
        if chain and "first_stage" in chain[-1]:
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    for index, clocks in clocks_of_chain.items():
        expected = "clk_core" if index < CORE_CHAINS else "clk_reg"
        if clocks != {expected}:
            problems.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}, planned {expected}")
    core_lengths = [lengths[i] for i in range(CORE_CHAINS)]
    if max(core_lengths) - min(core_lengths) > 2:
        problems.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    missing = flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    enable_nets, stack = {}, [(design.net_of.get(("PIN", "scan_en")), True)]
    while stack:
        net, positive = stack.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets[net] = positive
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and pin == "A" and buffer_like(masters[inst]):
                passed.add(inst)
                stack.append((design.net_of.get((inst, "Y")), positive != inverting(masters[inst])))
    off_enable = [flop for flop in flops if not enable_nets.get(design.net_of.get((flop, "SE")))]
    if off_enable:
        problems.append(f"{len(off_enable)} SE pins off scan_en, such as {off_enable[0]}")

    results.figure("chain lengths: " + " ".join(str(lengths[i]) for i in range(count)))
    results.report("scan chains", not problems,
                   f"{CORE_CHAINS} on clk_core and {REGISTER_CHAINS} on clk_reg, {len(stitched)} flops, "
                   f"SE on scan_en" if not problems else "; ".join(problems[:6]))
    return stitched | passed


def spare_regions(design, settings):
    """The regions of the spare groups and their free share, cut as the flow cuts them."""
    lx, ly, ux, uy = design.core
    columns = max(1, math.floor((ux - lx) / settings["spare_region"] + 0.5))
    rows = max(1, math.floor((uy - ly) / settings["spare_region"] + 0.5))
    width, height = (ux - lx) / columns, (uy - ly) / rows
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    macros = [design.box(name) for name in design.macros()]
    regions = {}
    for row in range(rows):
        for column in range(columns):
            x0, y0 = lx + column * width, ly + row * height
            x1, y1 = x0 + width, y0 + height

            # halos that overlap count twice, as in the flow
            taken = 0.0
            for mx0, my0, mx1, my1 in macros:
                left, bottom = max(x0, mx0 - halo_x), max(y0, my0 - halo_y)
                right, top = min(x1, mx1 + halo_x), min(y1, my1 + halo_y)
                if right > left and top > bottom:
                    taken += (right - left) * (top - bottom)
            regions[(row, column)] = ((x0, y0, x1, y1), max(0.0, 1.0 - taken / (width * height)))
    return regions


def check_spare_groups(design, settings, lef_pins, chain_cells, results):
    words = str(settings["spare_cells"]).split()
    cells = list(zip(words[0::2], words[1::2]))
    tie_master = settings.get("spare_tie")
    free_share = settings["spare_free_share"]
    regions = spare_regions(design, settings)
    tolerance = 1e-3
    problems = []

    members = defaultdict(dict)
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_r(\d+)c(\d+)_(\S+)", name)
        if match:
            members[(int(match.group(1)), int(match.group(2)))][name] = design.components[name]
        else:
            problems.append(f"{name} belongs to no group")

    def tied_alone(inst, pin, prefix):
        net = design.net_of.get((inst, pin))
        others = [term for term in design.nets.get(net, []) if term != (inst, pin)]
        if len(others) != 1 or others[0][0] == "PIN":
            return None
        tie, tie_pin = others[0]
        if (not tie.startswith(prefix) or design.components.get(tie, {}).get("master") != tie_master
                or lef_pins[tie_master].get(tie_pin, {}).get("direction") != "OUTPUT"):
            return None
        return tie

    groups = eligible = spares = ties = 0
    for (row, column), (box, share) in sorted(regions.items()):
        prefix = f"spare_r{row}c{column}_"
        found = members.pop((row, column), {})
        if share < free_share:
            if found:
                problems.append(f"a group stands in r{row}c{column}, {100 * share:.0f}% free")
            continue
        eligible += 1
        if not found:
            problems.append(f"no group in r{row}c{column}, {100 * share:.0f}% free")
            continue
        groups += 1

        planned, used_ties = set(), set()
        for name, master in cells:
            inst = prefix + name
            planned.add(inst)
            component = design.components.get(inst)
            if component is None:
                problems.append(f"{inst} missing")
                continue
            if component["master"] != master:
                problems.append(f"{inst} is {component['master']}, planned {master}")
            if component["location"] is not None:
                x0, y0, x1, y1 = design.box(inst)
                if (x0 < box[0] - tolerance or y0 < box[1] - tolerance
                        or x1 > box[2] + tolerance or y1 > box[3] + tolerance):
                    problems.append(f"{inst} at ({x0:.3f}, {y0:.3f}) outside its region")
            for pin, info in lef_pins.get(component["master"], {}).items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT":
                    tie = tied_alone(inst, pin, prefix)
                    if tie is None:
                        problems.append(f"{inst}/{pin} not alone on a tie cell of its group")
                    else:
                        used_ties.add(tie)
                else:
                    net = design.net_of.get((inst, pin))
                    if net and any(term != (inst, pin) for term in design.nets[net]):
                        problems.append(f"{inst}/{pin} drives {net}")

        for inst, component in sorted(found.items()):
            if inst in planned:
                spares += 1
            elif component["master"] == tie_master:
                ties += 1
                if inst not in used_ties:
                    problems.append(f"{inst} ties no spare input")
            else:
                problems.append(f"{inst} is no planned cell of its group")
            if component["status"] != "FIXED":
                problems.append(f"{inst} is {component['status'] or 'unplaced'}, not FIXED")
            if inst in chain_cells:
                problems.append(f"{inst} is on a scan chain")

    for (row, column) in sorted(members):
        problems.append(f"group spare_r{row}c{column} lies outside the grid of regions")

    results.figure(f"spare groups: {groups} in {eligible} of {len(regions)} regions at least "
                   f"{100 * free_share:.0f}% free, {spares} cells and {ties} ties")
    results.report("spare groups", not problems,
                   f"one group of {len(cells)} cells in each region at least {100 * free_share:.0f}% free, "
                   f"fixed in its region, inputs tied alone, outputs open, off the scan chains"
                   if not problems else f"{len(problems)} fault{'s' * (len(problems) > 1)}: " + "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default="kampala_bdt", choices=sorted(FROZEN_CORE) + sorted(ECO_BASE))
    parser.add_argument("--results", default=None, help="default build/LEVEL")
    parser.add_argument("--base-results", default=None, help="an ECO level's base, default build/BASE")
    parser.add_argument("--settings", nargs="+", default=None,
                        help="default flow/settings.tcl and then the level's own files in flow/ that exist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    results = Results()
    if args.results is None:
        args.results = os.path.join("build", args.level)
    base = ECO_BASE.get(args.level, args.level)
    if args.settings is None:
        own = [f"flow/{name}.tcl" for name in LEVEL_SETTINGS.get(args.level, [base])]
        args.settings = ["flow/settings.tcl"] + [path for path in own if os.path.exists(path)]
    settings = read_settings(args.settings)
    sizes, lef_pins = read_lef(args.lef_dir)

    if args.level in ECO_BASE:
        base_results = args.base_results or os.path.join("build", base)
        floorplan = os.path.join(base_results, "2_floorplan.def")
        placed = stitched = latest(args.results, ["final"])
    else:
        floorplan = os.path.join(args.results, "2_floorplan.def")
        placed = latest(args.results, ["6_detail", "5_scan", "4_place"])
        stitched = latest(args.results, ["6_detail", "5_scan"])
    for label, path in (("floorplan", floorplan if os.path.exists(floorplan) else None),
                        ("placed design", placed), ("stitched design", stitched)):
        if path is None:
            results.report(label, False, f"no DEF in {args.results}")

    if os.path.exists(floorplan):
        check_utilization(Design(floorplan, sizes), settings, FROZEN_CORE[base], results)
    if placed:
        print(f"     placed design {placed}")
        design = Design(placed, sizes)
        check_macros(design, settings, results)
        check_keepouts(design, settings, results)
        check_pins(design, results)
        check_link_pins(design, results)
        slot_pins = str(settings.get("slot_pins", "")).strip('"')
        if slot_pins:
            check_slot_pins(design, slot_pins, results)
        check_port_registers(design, PORT_REACH_BY_LEVEL.get(args.level, PORT_REACH), results)
        check_layers(design, settings, results)
        check_grid(design, results)
        chain_cells = set()
        if stitched == placed:
            chain_cells = check_chains(design, results)
        elif stitched:
            chain_cells = check_chains(Design(stitched, sizes), results)
        if str(settings.get("spare_cells", "")).split():
            check_spare_groups(design, settings, lef_pins, chain_cells, results)

    print("floorplan check " + ("failed" if results.failed else "passed"))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
