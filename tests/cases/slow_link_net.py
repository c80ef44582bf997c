#!/usr/bin/env python3
"""Copy a SPEF with the wire at one link pin scaled up, as a long detour of that wire would be extracted."""

import argparse
import re
import sys
from pathlib import Path


def scaled(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parasitics", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", default="west_out_valid")
    parser.add_argument("--factor", type=float, default=20.0)
    args = parser.parse_args()

    names = {args.pin}
    found = 0
    section = None
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.parasitics.open() as source, args.output.open("w") as target:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.pin:
                names.add(fields[0])
            elif fields[:1] == ["*D_NET"]:
                section = "net" if fields[1] in names else None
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
        sys.exit(f"slow_link_net: {found} nets named {args.pin} in {args.parasitics}")
    print(f"net of {args.pin}: resistance and capacitance times {args.factor:g}")


if __name__ == "__main__":
    main()
