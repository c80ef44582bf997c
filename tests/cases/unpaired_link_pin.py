#!/usr/bin/env python3
"""Copy a placed DEF with one link pin no longer matching its partner on the other edge."""

import argparse
import re
import sys
from pathlib import Path

# one M4 track
TRACK = 0.048


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", default="east_out_data[5]")
    parser.add_argument("--fault", choices=("moved", "layer", "shape", "missing"), default="moved")
    args = parser.parse_args()

    text = args.design.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.compile(r"^    - %s \+ NET .*?;\n" % re.escape(args.pin), re.S | re.M)
    match = block.search(text)
    if not match:
        sys.exit(f"unpaired_link_pin: no pin {args.pin} in {args.design}")
    pin = match.group(0)

    if args.fault == "moved":
        step = round(TRACK * dbu)
        pin = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                     lambda m: f"+ {m.group(1)} ( {m.group(2)} {int(m.group(3)) + step} )", pin)
    elif args.fault == "layer":
        pin = pin.replace("+ LAYER M4 ", "+ LAYER M6 ")
    elif args.fault == "shape":
        pin = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                     lambda m: f"( {m.group(1)} {2 * int(m.group(2))} ) ( {m.group(3)} {2 * int(m.group(4))} )",
                     pin, count=1)
    else:
        pin = ""

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:match.start()] + pin + text[match.end():])
    print(f"{args.pin}: {args.fault}")


if __name__ == "__main__":
    main()
