#!/usr/bin/env python3
"""Target netlist of a functional ECO on a scan-stitched layout.

The patched RTL is synthesized without scan. Its flops are given the scan
flop and the chain position that each has in the base layout, so that the
target differs from the layout only in function. The new flops stay plain
here, and are stitched in the layout once they are placed.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_text(net):
    return net + " " if net.startswith("\\") else net


def parse(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.start(), match.end())
    return cells


def is_flop(master):
    return master.startswith("SDFH") or master.startswith("DFFHQN")


def read_base_chains(text):
    """Chains of the base layout as lists of flop names, from scan_in to scan_out."""
    cells = parse(text)
    driver = {}
    for name, (master, pins, _, _) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (name, master, pin)
    successor = {}
    heads = {}
    for name, (master, pins, _, _) in cells.items():
        if not master.startswith("SDFH"):
            continue
        net = pins["SI"]
        inverted = False
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                heads[int(net[8:-1])] = name
                break
            if net not in driver:
                raise SystemExit(f"scan input of {name} traces to {net}, which has no driver")
            source, source_master, pin = driver[net]
            if is_flop(source_master):
                if source in successor:
                    raise SystemExit(f"{source} feeds two scan inputs")
                successor[source] = name
                break
            if source_master.startswith("INV"):
                inverted = not inverted
            elif not (source_master.startswith("BUF") or source_master.startswith("HB")):
                raise SystemExit(f"scan input of {name} passes {source_master} {source}")
            net = cells[source][1]["A"]
        if inverted:
            raise SystemExit(f"scan input of {name} is inverted on its way from the previous flop")
    chains = {}
    for index, head in sorted(heads.items()):
        chain = [head]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        chains[index] = chain
    return chains, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--new-flops", required=True,
                        help="Tcl file of the new flops, each with its master and the source of its clock")
    args = parser.parse_args()

    base_text = open(args.base).read()
    chains, base_cells = read_base_chains(base_text)
    for index, chain in chains.items():
        print(f"base chain {index}: {len(chain)} flops")

    # target netlist
    text = open(args.patched).read()
    cells = parse(text)
    missing = [flop for chain in chains.values() for flop in chain if flop not in cells]
    if missing:
        raise SystemExit(f"{len(missing)} chain flops are not in the patched netlist, such as {missing[0]}")
    flops_in_patch = {name for name, (master, _, _, _) in cells.items() if is_flop(master)}
    unchained = flops_in_patch - {flop for chain in chains.values() for flop in chain}
    unknown = unchained & set(base_cells)
    if unknown:
        raise SystemExit(f"{len(unknown)} flops of the base are in no chain, such as {sorted(unknown)[0]}")
    drivers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    with open(args.new_flops, "w") as handle:
        handle.write("set eco_new_flops {\n")
        for flop in sorted(unchained):
            master, pins, _, _ = cells[flop]
            clock = pins["CLK"]
            source = f"port {clock}" if clock not in drivers else f"cell {{{drivers[clock].lstrip(chr(92))}}}"
            handle.write(f"  {{{{{flop.lstrip(chr(92))}}} {master} {source}}}\n")
            print(f"new flop {flop} {master}, clock from {source}")
        handle.write("}\n")

    scan_in = {}
    scan_out = {}
    for index, chain in chains.items():
        previous = f"scan_in[{index}]"
        for flop in chain:
            scan_in[flop] = previous
            previous = cells[flop][1]["QN"]
        scan_out[index] = previous

    edits = []
    for name, (master, pins, start, end) in cells.items():
        if name in scan_in:
            base_master = base_cells[name][0] if name in base_cells else master.replace("DFFHQNx1", "SDFHx1")
            body = f"  {base_master} {name} (\n" + ",\n".join(
                [f"    .{pin}({net_text(net)})" for pin, net in pins.items()]
                + [f"    .SE(scan_en)", f"    .SI({net_text(scan_in[name])})"]) + "\n  );"
            edits.append((start, end, body))
        elif master.startswith("TIELO") and re.fullmatch(r"scan_out\[\d+\]", pins.get("L", "")):
            edits.append((start, end, ""))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    assigns = "".join(f"  assign scan_out[{index}] = {net_text(net)};\n" for index, net in sorted(scan_out.items()))
    at = text.rindex("endmodule")
    text = text[:at] + assigns + text[at:]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    sys.exit(main())
