#!/usr/bin/env python3
"""Inputs of the scan shift check: cell models for the netlist and the chain lengths."""

import argparse
import pathlib
import re
import sys

CHAINS = 17
CORE_CHAINS = 16

MODULE = re.compile(r"^module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
CHAIN = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops")
FLAVOR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")


def fail(message):
    print(f"scan check: {message}", file=sys.stderr)
    sys.exit(1)


def split_library(path):
    """Module texts by name, and the rest of the file (primitives, directives)."""
    modules = {}
    rest = []
    name = None
    body = []
    for line in path.read_text().splitlines(keepends=True):
        match = MODULE.match(line)
        if name is None and match:
            name = match.group(1)
            body = [line]
        elif name is not None:
            body.append(line)
            if line.strip().startswith("endmodule"):
                modules[name] = "".join(body)
                name = None
        else:
            rest.append(line)
    return modules, "".join(rest)


def write_models(netlist_cells, library_folder, output):
    library = {}
    shared = []
    files = sorted(library_folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no cell models in {library_folder}")
    for path in files:
        modules, rest = split_library(path)
        library.update(modules)
        shared.append(rest)

    # the kit ships the R flavor alone, and the other flavors share its function
    texts = []
    for cell in sorted(netlist_cells):
        match = FLAVOR.match(cell)
        if not match:
            continue
        source = f"{match.group(1)}_R"
        if source not in library:
            fail(f"no model for {cell}")
        texts.append(re.sub(rf"\b{source}\b", cell, library[source], count=1))
    output.write_text("".join(shared) + "".join(texts))
    return len(texts)


def netlist_cells(path):
    cells = {}
    inside = False
    for line in path.read_text().splitlines():
        if MODULE.match(line):
            inside = True
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def chain_lengths(report):
    chains = {}
    for line in report.read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--library", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--chain-flops", nargs="*", default=[],
                        help="plain flops that a metal-only ECO stitched into the chains through multiplexers")
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not path.is_file():
            fail(f"{path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)

    cells = netlist_cells(args.netlist)
    models = write_models(cells, args.library, args.out / "cells.v")
    scan_flops = sum(count for cell, count in cells.items() if cell.startswith("SDFH"))
    text = args.netlist.read_text()
    for flop in args.chain_flops:
        if not re.search(rf"^\s*DFF\w+\s+\\?{re.escape(flop)}\s*\(", text, re.M):
            fail(f"{flop} is no flop of {args.netlist}")
    scan_flops += len(args.chain_flops)

    chains = chain_lengths(args.report)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the report lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    clocks = [chains[index][0] for index in range(CHAINS)]
    if clocks != ["clk_core"] * CORE_CHAINS + ["clk_reg"] * (CHAINS - CORE_CHAINS):
        fail(f"chain clocks are {clocks}, expected {CORE_CHAINS} on clk_core and then clk_reg")
    stitched = sum(length for _, length in chains.values())
    if stitched != scan_flops:
        fail(f"the report stitches {stitched} flops, the netlist has {scan_flops} scan flops")

    with open(args.out / "chains.f", "w") as plusargs:
        for index in range(CHAINS):
            plusargs.write(f"+length{index}={chains[index][1]}\n")
    print(f"{models} cell models, {CHAINS} chains, {stitched} scan flops")


if __name__ == "__main__":
    main()
