#!/usr/bin/env python3
"""Derive the seven-metal set-up from the installed ASAP7 platform.

M8, M9, V7 and V8 are taken out of the technology LEF, together with every
via and via rule that names them, and out of the track and RC scripts. V9 and
the pad layer above M9 go too, since nothing is left for them to join. Lines
are only ever removed, so the kit's rule decks still describe what is left.
"""

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
NAMES = re.compile(r"\b(?:%s)\b" % "|".join(REMOVED))
BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)(?:\s+\S+)*\s*$")

# kit file, derived file
FILES = [
    ("lef/asap7_tech_1x_201209.lef", "asap7_tech_m7.lef"),
    ("openRoad/make_tracks.tcl", "make_tracks.tcl"),
    ("setRC.tcl", "setRC.tcl"),
]


def lef_without(lines):
    kept, block, held = [], None, []
    for line in lines:
        if block is None:
            start = BLOCK_START.match(line.split("#", 1)[0])
            if start and not line.rstrip().endswith(";"):
                block, held = start.group(2), [line]
                continue
            kept.append(line)
            continue
        held.append(line)
        if re.match(r"^\s*END\s+%s\s*$" % re.escape(block), line):
            body = "".join(part.split("#", 1)[0] for part in held)
            if not NAMES.search(body):
                kept.extend(held)
            block, held = None, []
    if block is not None:
        sys.exit(f"derive_stack: block {block} has no END")
    return kept


def script_without(lines):
    return [line for line in lines if not NAMES.search(line.split("#", 1)[0])]


def removed_lines(original, derived):
    """Indexes of the original's lines that the derived file leaves out, or None if it is no subsequence."""
    removed, position = [], 0
    for index, line in enumerate(original):
        if position < len(derived) and derived[position] == line:
            position += 1
        else:
            removed.append(index)
    return removed if position == len(derived) else None


def removal_diff(original, removed, source, target, context=3):
    """A unified diff that holds removals only, in hunks with some lines of context."""
    gone = set(removed)
    groups = []
    for index in removed:
        if groups and index - groups[-1][-1] <= 2 * context + 1:
            groups[-1].append(index)
        else:
            groups.append([index])
    lines = [f"--- {source}\n", f"+++ {target}\n"] if groups else []
    shift = 0
    for group in groups:
        first, last = max(group[0] - context, 0), min(group[-1] + context, len(original) - 1)
        span = range(first, last + 1)
        kept = sum(index not in gone for index in span)
        lines.append(f"@@ -{first + 1},{len(span)} +{first + 1 - shift},{kept} @@\n")
        for index in span:
            text = original[index] if original[index].endswith("\n") else original[index] + "\n"
            lines.append(("-" if index in gone else " ") + text)
        shift += len(group)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=default_platform)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    diff = []
    for source_name, derived_name in FILES:
        source = arguments.platform / source_name
        original = source.read_text().splitlines(keepends=True)
        derived = lef_without(original) if source.suffix == ".lef" else script_without(original)

        # removals only, and nothing left that names a removed layer
        removed = removed_lines(original, derived)
        if removed is None:
            sys.exit(f"derive_stack: {derived_name} is not the kit's file with lines removed")
        left = [line for line in derived if NAMES.search(line.split("#", 1)[0])]
        if left:
            sys.exit(f"derive_stack: {derived_name} still names a removed layer: {left[0].strip()}")

        target = arguments.out / derived_name
        target.write_text("".join(derived))
        diff += removal_diff(original, removed, source, target)
        print(f"{derived_name}: {len(original) - len(derived)} of {len(original)} lines removed")

    added = [line for line in diff if line.startswith("+") and not line.startswith("+++")]
    if added:
        sys.exit(f"derive_stack: the diff adds or changes {len(added)} lines, first: {added[0].rstrip()}")
    (arguments.out / "stack.diff").write_text("".join(diff))


if __name__ == "__main__":
    main()
