#!/usr/bin/env python3
"""Finds the nets of a gate-level netlist that carry given functions.

Every register output, macro output and input port takes random values,
the logic between them is evaluated bit-parallel from the Liberty
functions of its cells, and each net is compared with each function asked
for and with its complement. A function is a Python expression over the
registers and macro pins of the design (see the helpers below). Only nets
that match in every vector are reported, and a function that no net
carries is an error.
"""
import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def read_liberty(paths):
    """Output functions and input pins of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            # registers, latches and macros are sources: their outputs run free
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or any(
                direction == "output" and not function for direction, function in pins.values())
            cells.setdefault(name, (pins, sequential))
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1'b0\b|\b0\b", " ZERO ", text)
    text = re.sub(r"\b1'b1\b|\b1\b", " ONE ", text)
    return text.strip()


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            for pin, nets in BUS_PIN.findall(body):
                nets = [net.strip() for net in re.findall(r"\\\S+\s|[^,\s]+", nets)]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.aliases = {}
        for match in ASSIGN.finditer(text):
            self.aliases[match.group(1).strip()] = match.group(2).strip()
        self.library = library
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)", text, re.M))

    def simulate(self, vectors, bias, seed):
        mask = (1 << vectors) - 1
        generator = random.Random(seed)
        values = {}

        def draw(name):
            probability = 0.5
            for pattern, chance in bias:
                if re.search(pattern, name):
                    probability = chance
                    break
            word = 0
            for lane in range(vectors):
                if generator.random() < probability:
                    word |= 1 << lane
            return word

        self.state = {}
        pending = []
        for name, (master, pins) in self.cells.items():
            if master not in self.library:
                # a macro: its outputs are free
                for pin, net in pins.items():
                    if re.match(r"(rd_out|dout|Q)", pin):
                        values[net] = draw(f"{name}/{pin}")
                        self.state[f"{name}/{pin}"] = values[net]
                continue
            cell_pins, sequential = self.library[master]
            if sequential:
                for pin, net in pins.items():
                    direction, function = cell_pins.get(re.sub(r"\[\d+\]$", "", pin), ("", None))
                    if direction == "output" and "[" in pin:
                        values[net] = draw(f"{name}/{pin}")
                        self.state[f"{name}/{pin}"] = values[net]
                    elif direction == "output":
                        if pin == "QN":
                            q = draw(name)
                            self.state[name] = q
                            values[net] = ~q & mask
                        elif pin in ("Q",):
                            q = draw(name)
                            self.state[name] = q
                            values[net] = q
                        else:
                            values[net] = draw(f"{name}/{pin}")
                continue
            pending.append(name)
        for port in self.inputs:
            for net in list(values.keys()):
                pass
        # input ports and their bits take free values when first read
        self.mask = mask
        self.values = values
        self.draw = draw
        ready = True
        remaining = pending
        compiled = {}
        for name in pending:
            master, pins = self.cells[name]
            for pin, (direction, function) in self.library[master][0].items():
                if direction == "output" and function and pin in pins:
                    compiled[(name, pin)] = compile(to_python(function), name, "eval")
        while remaining and ready:
            ready = False
            waiting = []
            for name in remaining:
                master, pins = self.cells[name]
                cell_pins = self.library[master][0]
                arguments = {"ZERO": 0, "ONE": mask}
                missing = False
                for pin, (direction, _) in cell_pins.items():
                    if direction != "input" or pin not in pins:
                        continue
                    net = self.resolve(pins[pin])
                    if net not in values:
                        if self.is_free(net):
                            values[net] = draw(net)
                        else:
                            missing = True
                            break
                    arguments[pin] = values[net]
                if missing:
                    waiting.append(name)
                    continue
                for pin, (direction, function) in cell_pins.items():
                    if direction == "output" and pin in pins:
                        if function:
                            values[pins[pin]] = eval(compiled[(name, pin)], {}, arguments) & mask
                        else:
                            values[pins[pin]] = draw(f"{name}/{pin}")
                ready = True
            remaining = waiting
        if remaining:
            raise SystemExit(f"{len(remaining)} cells are on loops or read undriven nets, such as {remaining[0]}")
        return values

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_free(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base in self.inputs or net in ("1'b0", "1'b1")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--find", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--spec", help="file of NAME=EXPRESSION lines, and of 'vectors N' and 'bias REGEX=CHANCE'; "
                                       "# starts a comment")
    parser.add_argument("--bias", action="append", default=[], help="REGEX=CHANCE of a 1 for matching registers")
    parser.add_argument("--vectors", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.spec:
        with open(args.spec) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("vectors "):
                    args.vectors = int(line.split()[1])
                elif line.startswith("bias "):
                    args.bias.append(line.split(None, 1)[1])
                elif line and not line.startswith("#"):
                    args.find.append(line)
    if not args.find:
        raise SystemExit("no function to find")
    netlist = Netlist(args.netlist, None)
    used = {master for master, _ in netlist.cells.values()}
    library = {name: value for name, value in read_liberty(args.liberty).items() if name in used}
    netlist.library = library
    bias = [(pattern, float(chance)) for pattern, chance in (item.rsplit("=", 1) for item in args.bias)]
    values = netlist.simulate(args.vectors, bias, args.seed)
    mask = netlist.mask
    state = netlist.state

    def reg(name):
        if name not in state:
            raise SystemExit(f"no register or macro pin {name}")
        return state[name]

    def bus(prefix, width):
        bits = [None] * width
        pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]\$")
        for name in state:
            match = pattern.match(name)
            if match and int(match.group(1)) < width:
                bits[int(match.group(1))] = state[name]
        if None in bits:
            raise SystemExit(f"bus {prefix} lacks bit {bits.index(None)}")
        return bits

    def pins(instance, pin, low, high):
        return [reg(f"{instance}/{pin}[{index}]") for index in range(low, high + 1)]

    def mux(select, zero, one):
        return [(~select & a | select & b) & mask for a, b in zip(zero, one)]

    def greater(a, b):
        result = 0
        equal = mask
        for index in reversed(range(len(a))):
            result |= equal & a[index] & ~b[index]
            equal &= ~(a[index] ^ b[index])
        return result & mask

    def any_of(bits):
        result = 0
        for bit in bits:
            result |= bit
        return result

    def none_of(bits):
        return ~any_of(bits) & mask

    helpers = {"reg": reg, "bus": bus, "pins": pins, "mux": mux, "greater": greater, "any_of": any_of,
               "none_of": none_of, "mask": mask}
    failed = False
    with open(args.output, "w") as output:
        for item in args.find:
            name, expression = item.split("=", 1)
            wanted = eval(expression, helpers) & mask
            ones = bin(wanted).count("1")
            if ones < args.vectors // 16 or ones > args.vectors - args.vectors // 16:
                print(f"{name}: 1 in {ones} of {args.vectors} vectors, too few to tell nets apart; change the bias")
                failed = True
                continue
            found = [(net, "true") for net, value in values.items() if value == wanted]
            found += [(net, "complement") for net, value in values.items() if value == ~wanted & mask]
            if not found:
                print(f"{name}: no net carries it")
                failed = True
                continue
            for net, polarity in sorted(found):
                output.write(f"{name} {polarity} {net}\n")
            print(f"{name}: {len(found)} nets, 1 in {ones} of {args.vectors} vectors")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
