#!/usr/bin/env python3
"""Hold the share of SLVT instances in a placed design or netlist to the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# cells without a function, which would only dilute the share
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return [words[2] for words in (line.split() for line in section.group(1).splitlines())
            if len(words) > 2 and words[0] == "-"]


def masters_from_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="DEF or Verilog netlist")
    arguments = parser.parse_args()

    try:
        text = arguments.design.read_text()
        if arguments.design.suffix == ".def":
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except (OSError, ValueError) as error:
        print(f"SLVT check failed: {arguments.design} can't be read ({error})")
        return 1

    counts = Counter()
    left_out = Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if PHYSICAL.match(master):
            left_out["physical"] += 1
        elif match:
            counts[FLAVORS[match.group(1)]] += 1
        else:
            left_out["macros and others"] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"SLVT check failed: {arguments.design} holds no standard cell of a known flavor")
        return 1

    share = counts["SLVT"] / total
    print(f"design {arguments.design}")
    for flavor in ("SLVT", "LVT", "RVT"):
        print(f"vt_instances {flavor} {counts[flavor]} ({100 * counts[flavor] / total:.1f}%)")
    left = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"
    print(f"vt_instances total {total} (left out: {left})")
    print(f"slvt_share_pct {100 * share:.2f} (limit {100 * SLVT_LIMIT:.0f})")
    if share > SLVT_LIMIT:
        print("SLVT check failed")
        return 1
    print("SLVT check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
