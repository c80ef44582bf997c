#!/usr/bin/env python3
"""Prints the [power] sources of the sign-off configuration from the grid's supply feeds."""

import argparse
import sys
from collections import defaultdict


def read_feeds(path):
    feeds = defaultdict(list)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                sys.exit(f"{path}:{number}: expected NET LAYER X Y, got {line.strip()!r}")
            net, layer, x, y = words
            feeds[net].append((layer, x, y))
    return feeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="sign-off level, whose grid stage lists its feeds in build/LEVEL/reports")
    parser.add_argument("--feeds", help="another list of feeds in place of the level's")
    args = parser.parse_args()
    if args.feeds is None:
        args.feeds = f"build/{args.level}/reports/supply_feeds.txt"

    feeds = read_feeds(args.feeds)
    for net in ("VDD", "VSS"):
        if not feeds[net]:
            sys.exit(f"{args.feeds}: no feed on {net}")

        # both ends of one strap go on one line, south first
        straps = defaultdict(list)
        for layer, x, y in feeds[net]:
            straps[(layer, float(x), x)].append((float(y), y))
        print(f"sources.{net} = [")
        for (layer, _, x), ends in sorted(straps.items()):
            points = ", ".join(f'["{layer}", {x}, {y}]' for _, y in sorted(ends))
            print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
