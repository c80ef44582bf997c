"""DEF and LEF reading for the metal-only ECO: cells, pins, nets and wiring."""

from collections import defaultdict

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def strip_comment(line):
    return line.split("#", 1)[0]


# technology and cells

class Library:
    def __init__(self, tech_lef, cell_lefs):
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        self.read_tech(tech_lef)
        for lef in cell_lefs:
            self.read_cells(lef)
        self.order = {name: index for index, name in enumerate(self.layers)}

    def read_tech(self, path):
        lines = [strip_comment(line).split() for line in open(path)]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                index += 1
                while lines[index][:2] != ["END", name]:
                    words = lines[index]
                    if words[:1] == ["TYPE"]:
                        self.layer_type[name] = words[1]
                    elif words[:1] == ["WIDTH"] and name not in self.width:
                        self.width[name] = round(float(words[1]) * 1000)
                    index += 1
                if self.layer_type.get(name) in ("ROUTING", "CUT"):
                    self.layers.append(name)
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while lines[index][:2] != ["END", name]:
                    words = lines[index]
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, microns(words[1:5])))
                    index += 1
                self.vias[name] = shapes
            index += 1

    def read_cells(self, path):
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = strip_comment(line).split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": defaultdict(list), "direction": {}}
                self.macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["direction"][pin] = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                macro["pins"][pin].append((layer, microns(words[1:5])))

    def via_layers(self, name):
        """Bottom metal, cut and top metal of a via."""
        names = {layer for layer, _ in self.vias[name]}
        ordered = sorted(names, key=self.order.get)
        return ordered[0], ordered[1], ordered[2]


def microns(values):
    return tuple(round(float(value) * 1000) for value in values)


def place(rect, origin, orient, size):
    """A rectangle of a cell placed at origin with orient (DEF)."""
    x1, y1, x2, y2 = rect
    width, height = size
    x, y = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "W":
        box = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        box = (y1, width - x2, y2, width - x1)
    elif orient == "FW":
        box = (y1, x1, y2, x2)
    elif orient == "FE":
        box = (height - y2, width - x2, height - y1, width - x1)
    else:
        raise ValueError(f"orientation {orient}")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# wiring

class Element:
    """One wire, via or patch of a net's regular wiring."""

    __slots__ = ("kind", "layer", "points", "via", "offset", "taper", "shapes")

    def __init__(self, kind, layer, points, via=None, offset=None, taper=False):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.offset = offset
        self.taper = taper
        self.shapes = []

    def text(self):
        layer = self.layer + (" TAPER" if self.taper else "")
        if self.kind == "wire":
            (x1, y1, e1), (x2, y2, e2) = self.points
            return f"{layer} ( {x1} {y1}{point_extension(e1)} ) ( {x2} {y2}{point_extension(e2)} )"
        x, y, _ = self.points[0]
        if self.kind == "via":
            return f"{layer} ( {x} {y} ) {self.via}"
        if self.kind == "rect":
            return f"{layer} ( {x} {y} ) RECT ( {' '.join(str(v) for v in self.offset)} )"
        return f"{layer} ( {x} {y} )"

    def key(self):
        return (self.kind, self.layer, tuple(self.points), self.via, self.offset)


def point_extension(value):
    return "" if value is None else f" {value}"


def parse_wiring(library, tokens):
    """Elements of a net's regular wiring, from the tokens after ROUTED."""
    elements = []
    statements = []
    current = []
    for token in tokens:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    for statement in statements:
        elements.extend(parse_statement(library, statement))
    return elements


def parse_statement(library, tokens):
    layer = tokens[0]
    index = 1
    taper = False
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        else:
            raise ValueError(f"unsupported wiring: {' '.join(tokens)}")
    elements = []
    previous = None
    last = (None, None)
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if previous is not None:
                elements.append(Element("wire", layer, [previous, point], taper=taper))
            previous = point
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            offset = tuple(int(value) for value in tokens[index + 2:end])
            elements.append(Element("rect", layer, [previous], offset=offset, taper=taper))
            index = end + 1
        elif token == "VIRTUAL" or token == "MASK":
            raise ValueError(f"unsupported wiring: {' '.join(tokens)}")
        else:
            elements.append(Element("via", layer, [previous], via=token, taper=taper))
            bottom, _, top = library.via_layers(token)
            layer = top if layer == bottom else bottom
            index += 1
    if len(elements) == 0 and previous is not None:
        elements.append(Element("point", layer, [previous], taper=taper))
    for element in elements:
        element.shapes = element_shapes(library, element)
    return elements


# DEF

class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.pins = []
        self.properties = []
        self.elements = []
        self.wire_keyword = "ROUTED"
        self._parsed = False

    def parse(self, library):
        if self._parsed:
            return self
        tokens = tokenize(self.text)
        # tokens[0] is '-', tokens[1] the name
        index = 2
        self.pins = []
        while index < len(tokens) and tokens[index] == "(":
            self.pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.properties = []
        self.wiring = []
        self.wire_keyword = "ROUTED"
        while index < len(tokens):
            if tokens[index] == ";":
                break
            if tokens[index] == "+" and tokens[index + 1] in WIRE_KEYWORDS:
                self.wire_keyword = tokens[index + 1]
                end = index + 2
                while end < len(tokens) and tokens[end] != ";" and not (
                        tokens[end] == "+" and end + 1 < len(tokens) and tokens[end + 1] not in WIRE_KEYWORDS):
                    end += 1
                self.wiring = tokens[index + 2:end]
                index = end
            elif tokens[index] == "+":
                end = index + 1
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                self.properties.append(tokens[index + 1:end])
                index = end
            else:
                raise ValueError(f"net {self.name}: unexpected {tokens[index]}")
        self.elements = parse_wiring(library, self.wiring) if self.wiring else []
        self._parsed = True
        return self

    def use(self):
        for words in self.properties:
            if words[0] == "USE":
                return words[1]
        return "SIGNAL"

    def write(self):
        """DEF text of the net from its pins, properties and elements."""
        lines = [f"    - {self.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)
                 + "".join(" + " + " ".join(words) for words in self.properties)]
        texts = [element.text() for element in self.elements]
        for index, text in enumerate(texts):
            lead = f"      + {self.wire_keyword} " if index == 0 else "      NEW "
            lines.append(lead + text)
        return "\n".join(lines) + " ;\n"


def pin_list(text):
    """Pins of a net entry, read from its head alone."""
    head = tokenize(text.split("+", 1)[0])
    pins = []
    index = 2
    while index + 3 < len(head) and head[index] == "(":
        pins.append((head[index + 1], head[index + 2]))
        index += 4
    return pins


def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Design:
    """A DEF file held as text, with its components, pins and nets indexed."""

    def __init__(self, path):
        self.path = path
        self.head = []
        self.tail = []
        self.nets = {}
        self.order = []
        self.components = {}
        self.ports = {}
        section = "head"
        entry = []
        with open(path) as handle:
            for line in handle:
                if section == "head":
                    self.head.append(line)
                    if line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("PINS "):
                        section = "pins"
                    elif line.startswith("NETS "):
                        self.head.pop()
                        section = "nets"
                elif section == "components":
                    self.head.append(line)
                    if line.startswith("END COMPONENTS"):
                        section = "head"
                    else:
                        self.read_component(line)
                elif section == "pins":
                    self.head.append(line)
                    if line.startswith("END PINS"):
                        section = "head"
                        if entry:
                            self.read_port(" ".join(entry))
                            entry = []
                    elif line.lstrip().startswith("- "):
                        if entry:
                            self.read_port(" ".join(entry))
                        entry = [line]
                    else:
                        entry.append(line)
                elif section == "nets":
                    if line.startswith("END NETS"):
                        section = "tail"
                        self.tail.append(line)
                    elif line.lstrip().startswith("- ") and not entry:
                        entry = [line]
                        if line.rstrip().endswith(";"):
                            self.add_net("".join(entry))
                            entry = []
                    else:
                        entry.append(line)
                        if line.rstrip().endswith(";"):
                            self.add_net("".join(entry))
                            entry = []
                else:
                    self.tail.append(line)

    def read_component(self, line):
        words = tokenize(line)
        if len(words) < 3 or words[0] != "-":
            return
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                self.components[name] = (master, (x, y), orient)
                return
        self.components[name] = (master, None, None)

    def read_port(self, text):
        words = tokenize(text)
        name = words[1]
        layer = rect = origin = None
        orient = "N"
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        if layer and origin:
            x1, y1, x2, y2 = rect
            if orient in ("N", "FN", "S", "FS"):
                sx = -1 if orient in ("S", "FN") else 1
                sy = -1 if orient in ("S", "FS") else 1
                xs = sorted((sx * x1, sx * x2))
                ys = sorted((sy * y1, sy * y2))
            else:
                raise ValueError(f"port {name}: orientation {orient}")
            self.ports[name] = [(layer, (xs[0] + origin[0], ys[0] + origin[1], xs[1] + origin[0], ys[1] + origin[1]))]

    def add_net(self, text):
        name = text.split(None, 2)[1]
        self.nets[name] = Net(name, text)
        self.order.append(name)

    def pin_shapes(self, library, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin, [])
        master, origin, orient = self.components[inst]
        macro = library.macros[master]
        return [(layer, place(rect, origin, orient, macro["size"])) for layer, rect in macro["pins"].get(pin, [])]

    def add_port(self, name, net, use, layer, rect):
        """A port of the scratch layout, placed on one rectangle."""
        start = next(index for index, line in enumerate(self.head) if line.startswith("PINS "))
        end = next(index for index, line in enumerate(self.head) if line.startswith("END PINS"))
        count = int(self.head[start].split()[1]) + 1
        self.head[start] = f"PINS {count} ;\n"
        x1, y1, x2, y2 = rect
        self.head.insert(end, f"    - {name} + NET {net} + DIRECTION INPUT + USE {use}\n"
                              f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                              f"        + FIXED ( {x1} {y1} ) N ;\n")
        self.ports[name] = [(layer, rect)]

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.head)
            handle.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                net = self.nets[name]
                handle.write(net.text if net.text is not None else net.write())
            handle.writelines(self.tail)


# geometry of elements

def element_shapes(library, element):
    """Metal and cut rectangles of an element, as (layer, rect)."""
    x, y, _ = element.points[0]
    if element.kind == "via":
        return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in library.vias[element.via]]
    if element.kind == "rect":
        dx1, dy1, dx2, dy2 = element.offset
        return [(element.layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    half = library.width[element.layer] // 2
    if element.kind == "point":
        return [(element.layer, (x - half, y - half, x + half, y + half))]
    (x1, y1, e1), (x2, y2, e2) = element.points
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        (xa, ea), (xb, eb) = sorted(((x1, e1), (x2, e2)))
        return [(element.layer, (xa - ea, y1 - half, xb + eb, y1 + half))]
    if x1 == x2:
        (ya, ea), (yb, eb) = sorted(((y1, e1), (y2, e2)))
        return [(element.layer, (x1 - half, ya - ea, x1 + half, yb + eb))]
    raise ValueError("diagonal wire")


def level(library, element):
    """The layer that an element is drawn on, a via's cut layer for a via."""
    if element.kind == "via":
        return library.via_layers(element.via)[1]
    return element.layer


class Graph:
    """Adjacency of a net's elements and pins through shared metal."""

    def __init__(self, library, elements, pins):
        self.library = library
        self.elements = elements
        self.pins = pins
        self.adjacent = [set() for _ in elements]
        self.pin_touch = defaultdict(set)
        buckets = defaultdict(list)
        for index, element in enumerate(elements):
            for layer, rect in element.shapes:
                if library.layer_type[layer] == "ROUTING":
                    buckets[layer].append((rect, index))
        for layer, items in buckets.items():
            items.sort(key=lambda item: item[0][0])
            for position, (rect, index) in enumerate(items):
                for other_rect, other in items[position + 1:]:
                    if other_rect[0] > rect[2]:
                        break
                    if other != index and touch(rect, other_rect):
                        self.adjacent[index].add(other)
                        self.adjacent[other].add(index)
        for pin, shapes in pins.items():
            for layer, pin_rect in shapes:
                for rect, index in buckets.get(layer, []):
                    if touch(rect, pin_rect):
                        self.pin_touch[index].add(pin)

    def components(self, removed=frozenset()):
        """Groups of pins joined by the elements that are left."""
        seen = set()
        groups = []
        for start in range(len(self.elements)):
            if start in removed or start in seen:
                continue
            stack = [start]
            seen.add(start)
            pins = set()
            while stack:
                index = stack.pop()
                pins |= self.pin_touch.get(index, set())
                for other in self.adjacent[index]:
                    if other not in removed and other not in seen:
                        seen.add(other)
                        stack.append(other)
            groups.append(pins)
        # pins that share a group are joined; a pin may touch several groups
        parent = {pin: pin for pin in self.pins}

        def find(pin):
            while parent[pin] != pin:
                parent[pin] = parent[parent[pin]]
                pin = parent[pin]
            return pin

        for pins in groups:
            pins = list(pins)
            for pin in pins[1:]:
                parent[find(pin)] = find(pins[0])
        joined = defaultdict(set)
        for pin in self.pins:
            joined[find(pin)].add(pin)
        return list(joined.values())
