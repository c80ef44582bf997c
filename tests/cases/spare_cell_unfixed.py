#!/usr/bin/env python3
"""Copy a placed DEF with one spare cell placed instead of fixed."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--cell", default="spare_r2c2_flop")
    args = parser.parse_args()

    text = args.design.read_text()
    component = re.compile(r"^(    - %s \S+ .*?\+ )FIXED( \()" % re.escape(args.cell), re.M)
    text, count = component.subn(r"\1PLACED\2", text, count=1)
    if count != 1:
        sys.exit(f"spare_cell_unfixed: {args.cell} is not fixed in {args.design}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.cell}: PLACED")


if __name__ == "__main__":
    main()
