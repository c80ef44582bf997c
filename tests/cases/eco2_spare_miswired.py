#!/usr/bin/env python3
"""Copy ECO 2's final DEF with one input of a taken spare cell moved to another net of the design."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
head, nets, tail = re.split(r"(?m)^(?=NETS |END NETS)", text, maxsplit=2)
term = "( spare_r2c2_nand2 B )"
moved = 0


def move(match):
    global moved
    body = match.group(0)
    name = body.split()[1]
    if name == "_022370_" and term in body:
        moved += 1
        return body.replace(term + " ", "", 1).replace(term, "", 1)
    if name == "net1418":
        moved += 1
        return body.replace(f"- {name} ", f"- {name} {term} ", 1)
    return body


nets = re.sub(r"(?ms)^    - \S+ .*?;$", move, nets)
if moved != 2:
    sys.exit(f"eco2_spare_miswired: moved {moved} of 2 terms")
open(target, "w").write(head + nets + tail)
