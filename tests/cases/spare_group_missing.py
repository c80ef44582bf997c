#!/usr/bin/env python3
"""Copy a placed DEF with one spare group removed, its cells, tie cells and tie nets."""

import argparse
import re
import sys
from pathlib import Path


def remove_statements(text, section, doomed):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    statements = re.split(r"(?=^    - )", match.group(2), flags=re.M)
    kept = [statement for statement in statements if not doomed(statement)]
    removed = len(statements) - len(kept)
    body = f"{section} {int(match.group(1)) - removed} ;\n" + "".join(kept) + f"END {section}"
    return text[:match.start()] + body + text[match.end():], removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--group", default="spare_r1c3")
    args = parser.parse_args()

    text = args.design.read_text()
    prefix = args.group + "_"
    text, cells = remove_statements(text, "COMPONENTS", lambda statement: statement.startswith("    - " + prefix))
    if cells == 0:
        sys.exit(f"spare_group_missing: no group {args.group} in {args.design}")

    # a tie net goes only if every pin on it belonged to the group
    def group_net(statement):
        terms = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        return bool(terms) and all(inst.startswith(prefix) for inst, _ in terms)

    text, nets = remove_statements(text, "NETS", group_net)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.group}: {cells} cells and {nets} nets removed")


if __name__ == "__main__":
    main()
