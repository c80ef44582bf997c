#!/usr/bin/env python3
"""Copy a placed DEF with one pin moved along its edge, off the place that the slot's pin table gives."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", default="hit_data[5]")
    parser.add_argument("--shift", type=int, default=1728, help="database units along x")
    args = parser.parse_args()

    text = args.design.read_text()
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    section = text[start:end]
    pattern = re.compile(r"(- " + re.escape(args.pin) + r") (\+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;)",
                         re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)} {m.group(2)}{int(m.group(3)) + args.shift}{m.group(4)}", section)
    if count != 1:
        sys.exit(f"moved_slot_pin: {count} pins named {args.pin} in {args.design}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + moved + text[end:])
    print(f"{args.pin}: moved {args.shift} database units along x")


if __name__ == "__main__":
    main()
