#!/usr/bin/env python3
"""Copy a SPEF with a high resistance into the clock pin of the register behind one port, as a resistive via there would be extracted."""

import argparse
import re
import sys
from pathlib import Path


def buffer_like(cell):
    return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def connections(parasitics):
    """Name map, and the pins of every net with their direction and cell."""
    names, nets = {}, {}
    net = None
    with parasitics.open() as source:
        for line in source:
            fields = line.split()
            if net is None and len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[:1] == ["*D_NET"]:
                net = fields[1]
                nets[net] = []
            elif fields[:1] == ["*P"]:
                nets[net].append((fields[1], fields[2], "PORT"))
            elif fields[:1] == ["*I"]:
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                nets[net].append((fields[1], fields[2], cell))
    return names, nets


def register_behind(port, nets):
    """The register that the port feeds or that drives it, through buffers and inverters."""
    net_of = {pin: net for net, pins in nets.items() for pin, _, _ in pins}
    net = net_of.get(port)
    if net is None:
        return None
    # an input port's loads are inputs, and an output port's driver is an output
    direction = next(direction for pin, direction, cell in nets[net] if cell == "PORT")
    for _ in range(16):
        pins = [(pin, cell) for pin, pin_direction, cell in nets[net] if cell != "PORT" and pin_direction == direction]
        if not pins:
            return None
        pin, cell = pins[0]
        instance = pin.rsplit(":", 1)[0]
        if not buffer_like(cell):
            return instance if direction == "O" or pin.endswith(":D") else None
        net = net_of.get(f"{instance}:{'Y' if direction == 'I' else 'A'}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parasitics", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="west_out_valid")
    parser.add_argument("--ohms", type=float, default=200000.0)
    args = parser.parse_args()

    names, nets = connections(args.parasitics)
    register = register_behind(args.port, nets)
    if register is None:
        sys.exit(f"slow_port_clock: no register behind {args.port} in {args.parasitics}")
    clock_pin = f"{register}:CLK"
    leaf = [net for net, pins in nets.items() if (clock_pin, "I") in [(pin, direction) for pin, direction, _ in pins]]
    if len(leaf) != 1:
        sys.exit(f"slow_port_clock: {len(leaf)} clock nets at {names.get(register, register)}")

    changed = 0
    section = None
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.parasitics.open() as source, args.output.open("w") as target:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                section = "net" if fields[1] == leaf[0] else None
            elif fields[:1] == ["*END"]:
                section = None
            elif section and fields[:1] in (["*CAP"], ["*RES"]):
                section = fields[0]
            elif section == "*RES" and len(fields) == 4 and clock_pin in fields[1:3]:
                line = f"{fields[0]} {fields[1]} {fields[2]} {args.ohms:g}\n"
                changed += 1
            target.write(line)

    if changed != 1:
        args.output.unlink()
        sys.exit(f"slow_port_clock: {changed} resistors end at {names.get(register, register)}/CLK")
    print(f"{names.get(register, register)} behind {args.port}: {args.ohms:g} ohms into its clock pin "
          f"on {names.get(leaf[0], leaf[0])}")


if __name__ == "__main__":
    main()
