#!/usr/bin/env python3
"""Write the hand-off's static IR-drop report and drop map from a sign-off run's power and ir output."""

import argparse
import csv
import hashlib
import os
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
SCALE = 3


def fail(message):
    sys.exit(f"handoff ir: {message}")


def read_config(path):
    """The [power] sources and the macro power of the configuration and the files it includes."""
    config = tomllib.loads(path.read_text())
    limits = tomllib.loads(Path(config["include"]).read_text()) if "include" in config else {}
    sources = config.get("power", {}).get("sources", {})
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not sources or not macro_mw or limit is None:
        fail(f"{path} lacks [power] sources, power.macro_mw or limits.ir_drop_pct")
    return sources, macro_mw, float(limit)


def read_feeds(path):
    feeds = {rail: set() for rail in RAILS}
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            feeds[words[0]].add((words[1], round(float(words[2]), 3), round(float(words[3]), 3)))
    return feeds


def drop_map(voltage_files, limit_mv, volts, picture):
    """Two panels, VDD drop and VSS rise, one pixel a micron scaled up, blue at 0 and red at the limit."""
    nodes = []
    for rail, path in voltage_files:
        with open(path) as lines:
            points = [(int(float(row["X location"])), int(float(row["Y location"])), float(row["Voltage"]))
                      for row in csv.DictReader(lines)]
        if not points:
            fail(f"{path} holds no node")
        nodes.append((rail, points))
    width = max(x for _, points in nodes for x, _, _ in points) + 1
    height = max(y for _, points in nodes for _, y, _ in points) + 1
    panels = []
    for rail, points in nodes:
        worst = [[None] * width for _ in range(height)]
        for x, y, voltage in points:
            drop = (volts - voltage if rail == "VDD" else voltage) * 1000
            if x >= 0 and y >= 0 and (worst[y][x] is None or drop > worst[y][x]):
                worst[y][x] = drop
        panels.append(worst)

    def colour(drop):
        if drop is None:
            return (255, 255, 255)
        share = max(0.0, min(1.0, drop / limit_mv))
        return (int(255 * share), int(64 + 96 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))

    gap = 8
    image_width = (2 * width + gap) * SCALE
    rows = []
    for y in reversed(range(height)):
        pixels = []
        for index, panel in enumerate(panels):
            if index:
                pixels += [(255, 255, 255)] * gap
            pixels += [colour(panel[y][x]) for x in range(width)]
        line = b"".join(bytes(pixel) * SCALE for pixel in pixels)
        rows += [b"\x00" + line] * SCALE

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image_width, height * SCALE, 8, 2, 0, 0, 0)
    picture.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 6))
                        + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="sign-off level, as the run's report names it")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of a sign-off run")
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--feeds", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final DEF of the hand-off")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--picture", type=Path, required=True)
    arguments = parser.parse_args()

    summary = arguments.signoff / "report.json"
    if not summary.is_file():
        fail(f"{summary} is missing; run the sign-off's power and ir checks "
             f"(--only power,ir --out DIR) and give DIR as SIGNOFF_OUT")
    report = json.loads(summary.read_text())
    if report.get("name") != arguments.level:
        fail(f"{summary} is a run of {report.get('name') or 'no named level'}, not of {arguments.level}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks or checks[name].get("status") not in ("pass", "fail"):
            fail(f"{summary} has no finished {name} check")

    # The run was made on this layout. An ECO level's run also reads its
    # start layout, the base level's DEF, for the frozen check.
    digest = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()
    judged = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    own = [path for path in judged if os.path.normpath(path) == os.path.normpath(str(arguments.layout))]
    if not own or report["inputs"][own[0]] != digest:
        fail(f"the run judged {', '.join(judged) or 'no DEF'}, not this {arguments.layout}")

    # drop per rail
    sources, macro_mw, limit = read_config(arguments.config)
    drops = {}
    for item in checks["ir"]["items"]:
        found = re.match(r"^drop/(\w+)$", item["name"])
        text = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if found and text:
            drops[found.group(1)] = (float(text.group(3)), float(text.group(1)), float(text.group(2)), text.group(4))
        elif found:
            fail(f"ir item not read: {item['text']}")
    for rail in RAILS:
        if rail not in drops:
            fail(f"{summary} gives no drop for {rail}")
        if drops[rail][2] != limit:
            fail(f"the run judged {rail} against {drops[rail][2]}%, the limit is {limit}%")

    # the run's sources are the grid's feeds
    feeds = read_feeds(arguments.feeds)
    for rail in RAILS:
        points = {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(rail, [])}
        if points != feeds[rail]:
            fail(f"[power] sources.{rail} of {arguments.config} differ from {arguments.feeds}")

    # workload and power
    window = None
    for note in checks["power"].get("notes", []):
        found = re.search(r"from (\d+) to (\d+) ns of the run's (\d+)", note)
        if found:
            window = found.groups()
    if window is None:
        fail(f"{summary} gives no activity window")
    total = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
    figures = report.get("figures", {})
    if not total or "power_mw" not in figures:
        fail(f"{summary} gives no total power")
    corner = re.search(r"corner (\w+)", total[0])

    # drop map
    volts = None
    for line in (arguments.signoff / "ir" / "VDD.log").read_text().splitlines():
        found = re.match(r"^Supply voltage\s*:\s*([\d.e+-]+) V", line)
        if found:
            volts = float(found.group(1))
    if volts is None:
        fail(f"{arguments.signoff}/ir/VDD.log gives no supply voltage")
    drop_map([(rail, arguments.signoff / "ir" / f"{rail}.voltage.csv") for rail in RAILS],
             volts * 1000 * limit / 100, volts, arguments.picture)

    macros = ", ".join(f"{name} {mw} mW" for name, mw in sorted(macro_mw.items()))
    lines = [
        f"static IR drop: {arguments.level}",
        f"source sign-off run {arguments.signoff.resolve()} (checks power and ir, verdict {report.get('verdict')})",
        "the SRAM macros have typical-only views, so their power, the total and the drop are estimates",
        "",
        "== drop by rail",
        "rail  drop of the supply, limit and worst point (x, y in um)",
    ]
    for rail in RAILS:
        millivolts, percent, _, where = drops[rail]
        lines.append(f"{rail}   {millivolts:.1f} mV   {percent:.2f} %   limit {limit:.2f} %   at {where}")
    lines += [
        "",
        "== sources",
        "ideal supplies at the south and north ends of the M7 straps, where the chip grid joins them",
    ]
    for rail in RAILS:
        for layer, x, y in sorted(sources[rail], key=lambda point: (point[1], point[2])):
            lines.append(f"{rail}  {layer}  {x:.3f}  {y:.3f}")
    lines += [
        "",
        "== workload",
        f"test=workload, activity from {window[0]} to {window[1]} ns of the run's {window[2]} ns, "
        f"mode func, corner {corner.group(1) if corner else 'unknown'}, supply {volts:.2f} V",
        f"total power {figures['power_mw']:.1f} mW, of which macros {figures.get('macro_power_mw', 0):.1f} mW, "
        f"clock {figures.get('clock_power_mw', 0):.1f} mW, leakage {figures.get('leakage_power_mw', 0):.1f} mW",
        "",
        "== memory power",
        f"added to each macro instance on top of its Liberty power: {macros}",
        "",
        "== picture",
        arguments.picture.name,
        "VDD drop on the left and VSS rise on the right, the worst node in each square micron, north up,",
        f"from blue at 0 mV to red at the {limit:.0f}% limit ({volts * 10 * limit:.0f} mV)",
        "",
    ]
    arguments.report.write_text("\n".join(lines))
    print(f"handoff ir: {arguments.report.name} and {arguments.picture.name} from {arguments.signoff}")


if __name__ == "__main__":
    main()
