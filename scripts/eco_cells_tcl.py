#!/usr/bin/env python3
"""Writes a small synthesized netlist as Tcl lists for the ECO stage.

Each cell becomes {NAME MASTER {PIN NET ...}} in eco_cells, each port
{PORT DIRECTION} in eco_ports. Internal nets keep their names with the
prefix given; port bits are named as PORT[BIT].
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports = []
    port_bits = set()
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((f"{name}[{bit}]", direction))
                port_bits.add(f"{name}[{bit}]")
        else:
            ports.append((name, direction))
            port_bits.add(name)
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit(f"{args.netlist} has assign statements, which the ECO stage does not take")

    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = []
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net not in port_bits:
                net = args.prefix + net.strip("\\_")
            pins += [pin, net]
        cells.append((args.prefix + name.strip("\\_"), master, pins))
    if not cells:
        raise SystemExit(f"{args.netlist} has no cells")

    with open(args.output, "w") as output:
        output.write("set eco_ports {\n")
        for name, direction in ports:
            output.write(f"  {{{tcl_word(name)} {direction}}}\n")
        output.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            output.write(f"  {{{tcl_word(name)} {master} {{{' '.join(tcl_word(item) for item in pins)}}}}}\n")
        output.write("}\n")
    print(f"{args.output}: {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    sys.exit(main())
