#!/usr/bin/env python3
"""Copy a SPEF with the wire at one memory pin scaled up, as a long detour of that wire would be extracted."""

import argparse
import re
import sys
from pathlib import Path


def net_at(design, instance, pin):
    """The net of a DEF that holds the given instance pin."""
    in_nets, name, text = False, None, []
    with design.open() as source:
        for line in source:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            fields = line.split()
            if fields[:1] == ["-"]:
                name, text = fields[1], []
            if name is None:
                continue
            text.append(line.replace("\\", ""))
            if line.rstrip().endswith(";"):
                joined = " ".join(text)
                if re.search(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)", joined):
                    return name.replace("\\", "")
                name = None
    return None


def scaled(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("parasitics", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", default="u_ring_accumulator.g_bank[1].u_sram.u_macro")
    parser.add_argument("--pin", default="rd_out[18]")
    parser.add_argument("--factor", type=float, default=40.0)
    args = parser.parse_args()

    net = net_at(args.design, args.instance, args.pin)
    if net is None:
        sys.exit(f"slow_memory_net: no net at {args.instance} {args.pin} in {args.design}")
    names = {net}
    found = 0
    section = None
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.parasitics.open() as source, args.output.open("w") as target:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[1].replace("\\", "") == net:
                names.add(fields[0])
            elif fields[:1] == ["*D_NET"]:
                section = "net" if fields[1] in names or fields[1].replace("\\", "") == net else None
                if section:
                    found += 1
                    line = scaled(line, args.factor)
            elif fields[:1] == ["*END"]:
                section = None
            elif section and fields[:1] in (["*CAP"], ["*RES"]):
                section = fields[0]
            elif section in ("*CAP", "*RES") and fields:
                line = scaled(line, args.factor)
            target.write(line)

    if found != 1:
        args.output.unlink()
        sys.exit(f"slow_memory_net: {found} nets named {net} in {args.parasitics}")
    print(f"net {net} at {args.instance}/{args.pin}: resistance and capacitance times {args.factor:g}")


if __name__ == "__main__":
    main()
