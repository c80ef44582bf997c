#!/usr/bin/env python3
"""Check the derived seven-metal set-up against the installed platform."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}


def blocks(text, kind):
    """{name: body} of the top-level LAYER, VIA or VIARULE blocks of a LEF."""
    found = {}
    for match in re.finditer(r"^%s\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$" % kind, text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def sections(diff_text):
    """{derived path: (kit path, section)} of a multi-file unified diff."""
    found = {}
    for part in re.split(r"(?m)^(?=--- )", diff_text):
        header = re.match(r"--- (\S+)\n\+\+\+ (\S+)\n", part)
        if header:
            found[header.group(2)] = (header.group(1), part)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=Path, help="folder written by derive_stack.py")
    arguments = parser.parse_args()
    failures = []

    # the diff only removes, and it turns each kit file into the derived one
    diff_text = (arguments.kit / "stack.diff").read_text()
    added = [line for line in diff_text.splitlines() if line.startswith("+") and not line.startswith("+++")]
    if added:
        failures.append(f"stack.diff adds or changes {len(added)} lines")
    for derived, (source, section) in sections(diff_text).items():
        gnu = subprocess.run(["diff", "-u", "--minimal", source, derived], capture_output=True, text=True).stdout
        if any(line.startswith("+") and not line.startswith("+++") for line in gnu.splitlines()):
            failures.append(f"diff -u finds added lines in {derived}")
        with tempfile.TemporaryDirectory() as scratch:
            patched = Path(scratch) / "patched"
            result = subprocess.run(["patch", "-s", "-o", str(patched), source], input=section, capture_output=True, text=True)
            if result.returncode or patched.read_text() != Path(derived).read_text():
                failures.append(f"stack.diff does not turn {source} into {derived}")
        names = [line for line in Path(derived).read_text().splitlines()
                 if re.search(r"\b(?:M8|M9|V7|V8)\b", line.split("#", 1)[0])]
        if names:
            failures.append(f"{derived} still names a removed layer: {names[0].strip()}")
        print(f"{Path(derived).name}: {len(re.findall(r'(?m)^-(?!--)', section))} lines removed from {source}")

    # the layers are the kit's less the four, and every via stands on layers that are left
    source = next(source for derived, (source, _) in sections(diff_text).items() if derived.endswith(".lef"))
    kit_text = Path(source).read_text()
    tech = (arguments.kit / "asap7_tech_m7.lef").read_text()
    kit_layers, layers = list(blocks(kit_text, "LAYER")), list(blocks(tech, "LAYER"))
    if layers != [name for name in kit_layers if name not in REMOVED]:
        failures.append(f"layers {layers} are not the kit's less {sorted(REMOVED)}")
    for kind in ("VIA", "VIARULE"):
        for name, body in blocks(tech, kind).items():
            missing = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)) - set(layers)
            if missing:
                failures.append(f"{kind} {name} names missing layers {sorted(missing)}")
    routing = [name for name, body in blocks(tech, "LAYER").items() if re.search(r"TYPE\s+ROUTING", body)]
    print(f"routing layers: {' '.join(routing)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("stack check failed" if failures else "stack check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
