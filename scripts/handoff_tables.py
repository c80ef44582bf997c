#!/usr/bin/env python3
"""Write the layout's figures in the integration notes and hand-off document from a hand-off build."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

DESIGN = "kampala_bdt"
SUPPLY_V = 0.70


def level_suffix(level):
    """Suffix of a level's include files and substitution names, none for the released slice."""
    if level == DESIGN:
        return ""
    if not level.startswith(DESIGN + "_"):
        sys.exit(f"level {level} is not a level of {DESIGN}")
    return level[len(DESIGN):]


def escape(text):
    """Text with the characters that reStructuredText would take as markup escaped."""
    text = text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def read_lef(path):
    """Size and {pin: (direction, [(layer, x1, y1, x2, y2)])} of the abstract's signal pins."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        shapes, layer = [], None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name.replace("\\", "")] = (direction, shapes)
    return float(size.group(1)), float(size.group(2)), pins


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    return "inside"


def bus_name(pin):
    found = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def pin_tables(lef):
    width, height, pins = read_lef(lef)

    # buses and single pins by side
    groups = defaultdict(list)
    for name, (direction, shapes) in pins.items():
        if not shapes:
            sys.exit(f"{lef}: pin {name} has no shape")
        bus, bit = bus_name(name)
        shape = shapes[0]
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        groups[bus].append((bit, side(shape, width, height), shape[0], centre, direction))
    rows = []
    order = {"west": 0, "east": 1, "south": 2, "north": 3, "inside": 4}
    for bus, members in sorted(groups.items(), key=lambda item: (order[item[1][0][1]], item[0])):
        sides = sorted({member[1] for member in members})
        layers = sorted({member[2] for member in members})
        along = [member[3][1] if member[1] in ("west", "east") else member[3][0] for member in members]
        label = f"``{bus}[{max(m[0] for m in members)}:{min(m[0] for m in members)}]``" if members[0][0] is not None \
            else f"``{bus}``"
        axis = "y" if sides[0] in ("west", "east") else "x"
        span = f"{min(along):.3f}" if len(along) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        rows.append([label, members[0][4], ", ".join(sides), ", ".join(layers), f"{axis} {span}"])
    pins_table = table(["pins", "direction", "edge", "layer", "centre (um)"], rows, [30, 12, 12, 10, 36])

    # link pairs across the abutment
    pairs = [("west_in_data", "east_out_data"), ("west_out_data", "east_in_data"),
             ("west_in_valid", "east_out_valid"), ("west_out_valid", "east_in_valid")]
    pair_rows = []
    faults = []
    for west, east in pairs:
        west_members = sorted(groups[west], key=lambda member: member[0] if member[0] is not None else 0)
        east_members = sorted(groups[east], key=lambda member: member[0] if member[0] is not None else 0)
        for w, e in zip(west_members, east_members):
            if abs(w[3][1] - e[3][1]) > 0.0005 or w[2] != e[2]:
                faults.append(f"{west}[{w[0]}] and {east}[{e[0]}] are not level on one layer")
        heights = [member[3][1] for member in west_members]
        pitches = sorted({round(b - a, 3) for a, b in zip(heights, heights[1:])})
        pitch = f"{pitches[0]:.3f}" if len(pitches) == 1 else ("single pin" if not pitches else "varies")
        suffix = "[i]" if west_members[0][0] is not None else ""
        pair_rows.append([f"``{west}{suffix}``", f"``{east}{suffix}``", west_members[0][2],
                          f"{heights[0]:.3f}", pitch])
    if faults:
        sys.exit("link pins: " + "; ".join(faults[:5]))
    pair_table = table(["west pin", "east pin", "layer", "y of bit 0 (um)", "pitch (um)"], pair_rows)
    return width, height, pins_table, pair_table


def read_arrivals(work, mode):
    figures = {}
    for path in sorted(work.glob(f"arrival_{mode}_*.txt")):
        for line in path.read_text().splitlines():
            words = line.split()
            values = dict(zip(words[2::2], words[3::2]))
            figures[(words[0], words[1])] = values
    return figures


def clock_table(work, corners):
    figures = read_arrivals(work, "func")
    rows = []
    for clock in ("clk_core", "clk_reg"):
        for corner in corners:
            values = figures.get((clock, corner))
            if values is None:
                sys.exit(f"{work}: no arrival figures for {clock} at {corner}")
            latest, earliest = float(values["latest"]), float(values["earliest"])
            rows.append([f"``{clock}``", corner, f"{latest:.1f}", f"{latest - earliest:.1f}",
                         values["mean"], f"{values['early']} / {values['late']}"])
    return table(["clock", "corner", "insertion, latest sink (ps)", "skew (ps)",
                  "mean arrival at the registers (ps)", "reference register, early / late (ps)"], rows)


def power_table(report):
    text = report.read_text()
    rows = []
    power = re.search(r"^total power\s+([\d.]+) mW", text, re.M)
    if not power:
        sys.exit(f"{report}: no total power")
    milliwatts = float(power.group(1))
    for rail, millivolts, percent, limit, where in re.findall(
            r"^(VDD|VSS)\s+([\d.]+) mV\s+([\d.]+) %\s+limit ([\d.]+) %\s+at (.+)$", text, re.M):
        place = re.match(r"^(\S+) \(([-\d.]+), ([-\d.]+)\)$", where)
        where = f"``{place.group(1)}`` at ({place.group(2)}, {place.group(3)}) um" if place else escape(where)
        rows.append([rail, f"{milliwatts / SUPPLY_V:.1f}", f"{millivolts} mV ({percent}%)",
                     f"{100 * float(percent) / float(limit):.0f}%", where])
    if len(rows) != 2:
        sys.exit(f"{report}: drop lines for VDD and VSS not found")
    source = re.search(r"^source\s+(.+)$", text, re.M)
    run = re.sub(r" /\S+", "", source.group(1)) if source else "an unnamed run"
    return table(["rail", "current at the workload (mA)", "static drop", "share of the 3% budget",
                  "worst point"], rows), milliwatts, run


def scan_table(scan):
    rows = []
    for line in scan.read_text().splitlines():
        found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if found:
            rows.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if len(rows) != 17:
        sys.exit(f"{scan}: {len(rows)} chains, 17 expected")
    lines = []
    for clock in ("clk_core", "clk_reg"):
        chains = [row for row in rows if row[1] == clock]
        lengths = sorted({row[2] for row in chains})
        numbers = [row[0] for row in chains]
        span = f"{min(numbers)} to {max(numbers)}" if len(numbers) > 1 else f"{numbers[0]}"
        longest = [row[0] for row in chains if row[2] == max(lengths)]
        lines.append([f"``scan_in[{span}]`` to ``scan_out[{span}]``", f"``{clock}``", str(len(chains)),
                      " or ".join(str(length) for length in lengths),
                      ", ".join(str(number) for number in longest) if len(lengths) > 1 else "all"])
    return table(["chains", "clock", "count", "flops a chain", "longest"], lines), sum(row[2] for row in rows)


def check_lines(logs, layer_check):
    rows = []
    for log in sorted(logs.glob("handoff_check_*.log")):
        for line in log.read_text().splitlines():
            found = re.match(r"^check (.+?): (passed|failed), (.*)$", line)
            if found:
                rows.append([escape(found.group(1)), escape(f"{found.group(2)}, {found.group(3)}")])
    text = layer_check.read_text()
    found = re.search(r"^layer check (passed|failed): \S+ \((.*?)\) (.*)$", text, re.M)
    if found:
        rows.append(["layers", escape(f"{found.group(1)}, {found.group(3)}")])
    return table(["check", "result"], rows, [22, 78])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--scan", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    note = (f".. generated by scripts/handoff_tables.py (make handoff-doc) from the hand-off build of\n"
            f".. commit {commit}; edit the generator, not this file\n\n")

    # Both levels' files can be included in one document, so the derivative's
    # substitution names carry the suffix too.
    suffix = level_suffix(arguments.level)
    integration_file = arguments.doc / f"integration_figures{suffix}.inc"
    results_file = arguments.doc / f"handoff_results{suffix}.inc"

    width, height, pins_table, pair_table = pin_tables(arguments.handoff / f"{DESIGN}.lef")
    power, milliwatts, source = power_table(arguments.handoff / "ir_drop.rpt")
    scan, flops = scan_table(arguments.scan)
    integration = [
        note,
        f".. |die{suffix}| replace:: {width:.3f} x {height:.3f} um\n",
        f".. |power{suffix}| replace:: {milliwatts:.1f} mW\n",
        f".. |scan_flops{suffix}| replace:: {flops:,}\n\n",
        ".. pins-begin\n\n", pins_table, "\n.. pins-end\n\n",
        ".. pairs-begin\n\n", pair_table, "\n.. pairs-end\n\n",
        ".. clock-begin\n\n", clock_table(arguments.work, ("SS", "TT", "FF")), "\n.. clock-end\n\n",
        ".. power-begin\n\n", power, "\n.. power-end\n\n",
        ".. scan-begin\n\n", scan, "\n.. scan-end\n",
    ]
    integration_file.write_text("".join(integration))

    results = [note, f".. |ir_source{suffix}| replace:: {escape(source)}\n\n",
               check_lines(arguments.logs, arguments.handoff / "layer_check.txt")]
    results_file.write_text("".join(results))
    print(f"wrote {integration_file} and {results_file} from the hand-off of {arguments.level} at {commit}")


if __name__ == "__main__":
    main()
