#!/usr/bin/env python3
"""Copy a placed DEF with a second M7 strap beside every M7 strap of the grid."""

import re
import sys
from pathlib import Path

# the copy stands 2 um east of the original
OFFSET_UM = 2.0


def main():
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    offset = round(OFFSET_UM * dbu)
    stripe = re.compile(r"^(\s*)(?:\+ ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\S+) \) \( (\S+) (\S+) \)(.*)$", re.M)
    added = 0

    def twin(match):
        nonlocal added
        indent, width, x1, y1, x2, y2, rest = match.groups()
        x2 = x1 if x2 == "*" else x2
        added += 1
        original = match.group(0)
        end = ""
        if original.rstrip().endswith(";"):
            original = original.rstrip()[:-1].rstrip()
            end = " ;"
        copy = f"{indent}NEW M7 {width} + SHAPE STRIPE ( {int(x1) + offset} {y1} ) ( {int(x2) + offset} {y2} ){end}"
        return original + "\n" + copy

    text = stripe.sub(twin, text)
    if not added:
        sys.exit(f"dense_grid: no M7 stripe in {source}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"{added} M7 straps doubled")


if __name__ == "__main__":
    main()
