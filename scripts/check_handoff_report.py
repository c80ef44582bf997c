#!/usr/bin/env python3
"""Check that a timing or IR-drop report of the hand-off holds every section, complete."""

import argparse
import re
import sys
from pathlib import Path

TIMING_SECTIONS = ["summary", "setup paths", "hold paths", "input port paths", "output port paths"]
IR_SECTIONS = ["drop by rail", "sources", "workload", "memory power", "picture"]
RAILS = ("VDD", "VSS")


def sections(lines):
    """{title: [lines]} of the '== title' sections."""
    found, title = {}, None
    for line in lines:
        if line.startswith("== "):
            title = line[3:].strip()
            if title in found:
                raise ValueError(f"section '{title}' appears twice")
            found[title] = []
        elif title is not None and line.strip():
            found[title].append(line)
    return found


def number(word):
    return None if word == "-" else float(word)


def check_timing(path, parts, faults):
    summary = parts.get("summary", [])
    if not summary or summary[0].split()[0] != "group":
        faults.append("the summary has no header")
        return None
    rows = {}
    for line in summary[1:]:
        words = line.split()
        if len(words) != 7:
            faults.append(f"summary line not read: {line!r}")
            continue
        try:
            rows[words[0]] = [number(word) for word in words[1:]]
        except ValueError:
            faults.append(f"summary line not read: {line!r}")
    if "all" not in rows or len(rows) < 2:
        faults.append("the summary has no group rows or no 'all' row")
        return None
    for title in TIMING_SECTIONS[1:]:
        body = parts.get(title, [])
        if not any(re.search(r"slack \((MET|VIOLATED)\)", line) for line in body):
            faults.append(f"section '{title}' holds no complete path")
    if not any("(input port" in line for line in parts.get("input port paths", [])):
        faults.append("no path starts at an input port")
    if not any("(output port" in line for line in parts.get("output port paths", [])):
        faults.append("no path ends at an output port")
    setup_worst, setup_total, setup_ends, hold_worst, hold_total, hold_ends = rows["all"]
    return (f"setup WNS {setup_worst:.1f} ps, TNS {setup_total:.1f} ps, {setup_ends:.0f} violating ends; "
            f"hold worst {hold_worst:.1f} ps, {hold_ends:.0f} violating ends; groups {' '.join(list(rows)[:-1])}")


def check_ir(path, parts, faults):
    drops = {}
    for line in parts.get("drop by rail", []):
        words = line.split()
        if words and words[0] in RAILS:
            match = re.match(r"^(\w+)\s+([\d.]+) mV\s+([\d.]+) %\s+limit ([\d.]+) %\s+at (.+)$", line.strip())
            if not match:
                faults.append(f"drop line not read: {line!r}")
                continue
            drops[match.group(1)] = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
    for rail in RAILS:
        if rail not in drops:
            faults.append(f"no drop figure for {rail}")
    sources = [line for line in parts.get("sources", []) if re.match(r"^\s*(VDD|VSS)\s+M7\s+[\d.]+\s+[\d.]+\s*$", line)]
    for rail in RAILS:
        if not any(line.split()[0] == rail for line in sources):
            faults.append(f"no source point for {rail}")
    if not any(re.search(r"from [\d.]+ to [\d.]+ ns", line) for line in parts.get("workload", [])):
        faults.append("the workload section gives no activity window")
    if not any(re.search(r"[\d.]+ mW", line) for line in parts.get("memory power", [])):
        faults.append("the memory power section gives no figure")
    pictures = [line.strip() for line in parts.get("picture", [])]
    if not pictures or not (path.parent / pictures[0]).is_file():
        faults.append("the drop map named in the picture section is missing")
    if not drops:
        return None
    return ", ".join(f"{rail} {drop[1]:.2f}% ({drop[0]:.1f} mV)" for rail, drop in sorted(drops.items())) + \
        f", {len(sources)} source points"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["timing", "ir"])
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()

    name = arguments.report.name
    if not arguments.report.is_file():
        print(f"check report {name}: failed, the report is missing")
        return 1
    lines = arguments.report.read_text().splitlines()
    faults = []
    try:
        parts = sections(lines)
    except ValueError as error:
        print(f"check report {name}: failed, {error}")
        return 1
    expected = TIMING_SECTIONS if arguments.kind == "timing" else IR_SECTIONS
    for title in expected:
        if not parts.get(title):
            faults.append(f"section '{title}' is missing or empty")
    for title in parts:
        if title not in expected:
            faults.append(f"section '{title}' is not expected")
    figures = check_timing(arguments.report, parts, faults) if arguments.kind == "timing" \
        else check_ir(arguments.report, parts, faults)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check report {name}: failed, {len(faults)} faults")
        return 1
    print(f"check report {name}: passed, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
