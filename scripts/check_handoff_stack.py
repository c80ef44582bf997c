#!/usr/bin/env python3
"""Check that the stack diff of the hand-off only removes lines from the kit's files."""

import argparse
import re
import sys
from pathlib import Path

HUNK = re.compile(r"^@@ -(\d+),(\d+) \+(\d+),(\d+) @@$")


def read_sections(path):
    """[(kit file, derived file, [lines])] of a multi-file unified diff; exits on a line it cannot place."""
    sections = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                sys.exit(f"check stack diff: failed, {path}:{index + 1}: a source line without its target line")
            sections.append((line[4:].split("\t")[0], lines[index + 1][4:].split("\t")[0], []))
            index += 2
            continue
        if not sections:
            sys.exit(f"check stack diff: failed, {path}:{index + 1}: text before the first file header: {line!r}")
        sections[-1][2].append((index + 1, line))
        index += 1
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("diff", type=Path)
    arguments = parser.parse_args()

    if not arguments.diff.is_file():
        sys.exit(f"check stack diff: failed, {arguments.diff} is missing")
    sections = read_sections(arguments.diff)
    if not sections:
        sys.exit(f"check stack diff: failed, {arguments.diff} holds no file")

    faults = []
    counts = []
    removed_layers = set()
    for source, target, body in sections:
        original = Path(source).read_text().splitlines() if Path(source).is_file() else None
        derived = Path(target).read_text().splitlines() if Path(target).is_file() else None
        if original is None or derived is None:
            faults.append(f"{source} or {target} is missing")
            continue

        # every line is a hunk header, a context line or a removal
        rebuilt, position, removed = [], 0, 0
        hunk = None
        for number, line in body:
            header = HUNK.match(line)
            if header:
                if hunk and (hunk[0] or hunk[1]):
                    faults.append(f"line {hunk[2]}: hunk counts do not match its lines")
                start, old_count, _, new_count = map(int, header.groups())
                if start - 1 < position:
                    faults.append(f"line {number}: hunk starts before the one above ends")
                    break
                rebuilt += original[position:start - 1]
                position = start - 1
                hunk = [old_count, new_count, number]
                continue
            if hunk is None or not line or line[0] not in " -+":
                faults.append(f"line {number}: not a line of a hunk: {line!r}")
                continue
            if line[0] == "+":
                faults.append(f"line {number}: adds {line[1:].strip()!r}")
                continue
            if position >= len(original) or original[position] != line[1:]:
                faults.append(f"line {number}: does not match line {position + 1} of {source}")
                continue
            hunk[0] -= 1
            if line[0] == " ":
                hunk[1] -= 1
                rebuilt.append(original[position])
            else:
                removed += 1
                name = re.match(r"^\s*LAYER\s+(\w+)\s*$", line[1:])
                if name:
                    removed_layers.add(name.group(1))
            position += 1
        if hunk and (hunk[0] or hunk[1]):
            faults.append(f"line {hunk[2]}: hunk counts do not match its lines")
        rebuilt += original[position:]

        # the kit's file less the removed lines is the derived file
        if rebuilt != derived:
            faults.append(f"{source} less the removed lines is not {target}")
        counts.append(f"{Path(target).name} {removed} of {len(original)}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"check stack diff: failed, {len(faults)} faults in {arguments.diff.name}")
        return 1
    print(f"check stack diff: passed, lines removed and none added ({', '.join(counts)}), "
          f"layers removed: {' '.join(sorted(removed_layers))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
