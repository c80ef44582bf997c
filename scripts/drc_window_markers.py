#!/usr/bin/env python3
"""Count the markers of one DRC rule in each window of sign-off's windowed DRC runs, from their report databases."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0

# A cell rule that every layout breaks. It is counted as well, so that the windows are
# proved against sign-off's list even where the rule itself has no marker.
WITNESS = "V0.S.1"


def die_size(def_file):
    for line in open(def_file):
        match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            left, bottom, right, top = map(int, match.groups())
            units = units_of(def_file)
            return db.DBox(left / units, bottom / units, right / units, top / units)
    raise SystemExit(f"drc_window_markers: {def_file} has no DIEAREA")


def units_of(def_file):
    for line in open(def_file):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit(f"drc_window_markers: {def_file} has no UNITS")


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(die.height() / WINDOW_UM - 1e-9)

    def box(self, column, row):
        width, height = self.die.width() / self.columns, self.die.height() / self.rows
        return db.DBox(self.die.left + column * width, self.die.bottom + row * height,
                       self.die.left + (column + 1) * width, self.die.bottom + (row + 1) * height)

    def cells(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]


def window_of(clip, grid):
    """The grid cell that a window's clip was cut around."""
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    extents = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    extents = [extent for extent in extents if not extent.empty()]
    if not extents:
        raise SystemExit(f"drc_window_markers: {clip} is empty")

    # A clip holds whole shapes that reach into the window, so single layers run far past it
    # (straps, rails) or cover a corner only (implants). The median of their edges keeps to it.
    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    extent = db.DBox(median(box.left for box in extents), median(box.bottom for box in extents),
                     median(box.right for box in extents), median(box.top for box in extents))
    overlap = {cell: (grid.box(*cell) & extent).area() for cell in grid.cells()}
    best = max(overlap, key=lambda cell: overlap[cell])
    if overlap[best] <= 0:
        raise SystemExit(f"drc_window_markers: {clip} ({extent}) lies on no window of the die")
    return best


def rule_name(category):
    # the deck runs some rule names into their text ("LIG.LISD.S.7LIG.LISD.S.7 : ...")
    name = category.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def marker_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_run(folder, grid, rules):
    clips = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not clips:
        raise SystemExit(f"drc_window_markers: {folder} holds no window*.gds")
    windows = {}
    for clip in clips:
        report, log = clip.with_suffix(".lyrdb"), clip.with_suffix(".log")
        if not report.is_file() or not log.is_file():
            raise SystemExit(f"drc_window_markers: {clip.stem} has no report or log in {folder}")
        if "DECK FINISHED" not in log.read_text():
            raise SystemExit(f"drc_window_markers: the deck did not finish on {clip.stem} ({log})")
        cell = window_of(clip, grid)
        if cell in windows:
            raise SystemExit(f"drc_window_markers: {clip.stem} and {windows[cell][0]} were cut around one window {cell}")

        database = rdb.ReportDatabase("")
        database.load(str(report))
        box, markers = grid.box(*cell), {rule: [] for rule in rules}
        for category in database.each_category():
            rule = rule_name(category.name())
            if rule not in markers:
                continue
            for item in database.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    found = marker_box(value)
                    if found is None:
                        raise SystemExit(f"drc_window_markers: unreadable marker in {report}: {value}")
                    if found.touches(box):
                        markers[rule].append(found)
        windows[cell] = (clip.stem, markers)

    # sign-off's own list must hold the same number, or the windows were read wrongly
    listed = folder / "violations.txt"
    if not listed.is_file():
        raise SystemExit(f"drc_window_markers: {listed} is missing")
    expected = {rule: 0 for rule in rules}
    for line in open(listed):
        words = line.split()
        if words and words[0] in expected:
            expected[words[0]] += 1
    for rule in rules:
        counted = sum(len(markers[rule]) for _, markers in windows.values())
        if counted != expected[rule]:
            raise SystemExit(f"drc_window_markers: {counted} {rule} markers found in the windows of {folder}, "
                             f"but violations.txt lists {expected[rule]}")
    return {cell: (stem, markers[rules[0]]) for cell, (stem, markers) in windows.items()}


def parse_cell(text):
    match = re.fullmatch(r"(\d+),(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"window {text!r} is not COLUMN,ROW")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off drc folders (windowN.gds, .lyrdb, .log)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout's DEF, for the die")
    parser.add_argument("--rule", default="V1.S.4")
    parser.add_argument("--window", type=parse_cell, action="append", default=[],
                        help="COLUMN,ROW of a window on the die's grid, from the lower left; "
                             "default: the windows that every run drew")
    parser.add_argument("--all", action="store_true", help="list windows without markers too")
    arguments = parser.parse_args()

    grid = Grid(die_size(arguments.def_file))
    rules = [arguments.rule] + [WITNESS] * (arguments.rule != WITNESS)
    runs = [read_run(folder, grid, rules) for folder in arguments.runs]
    drawn = [set(windows) for windows in runs]
    wanted = sorted(set(arguments.window)) or sorted(set.intersection(*drawn))
    missing = [(folder, cell) for folder, cells in zip(arguments.runs, drawn) for cell in wanted if cell not in cells]

    print(f"die {grid.die.width():.3f} x {grid.die.height():.3f} um, {grid.columns} x {grid.rows} windows "
          f"of {grid.die.width() / grid.columns:.2f} x {grid.die.height() / grid.rows:.2f} um; rule {arguments.rule}")
    for index, (folder, windows) in enumerate(zip(arguments.runs, runs)):
        total = sum(len(markers) for _, markers in windows.values())
        print(f"run {index}: {folder}: {len(windows)} windows drawn, {total} markers in them")

    header = "window   box (um)                            " + " ".join(f"{'run ' + str(index):>7}" for index in range(len(runs)))
    print(header)
    totals = [0] * len(runs)
    for cell in wanted:
        counts = [len(windows[cell][1]) if cell in windows else None for windows in runs]
        for index, count in enumerate(counts):
            totals[index] += count or 0
        if arguments.all or any(counts):
            box = grid.box(*cell)
            shown = " ".join(f"{'-' if count is None else count:>7}" for count in counts)
            print(f"{cell[0]:>3},{cell[1]:<3}  {box.left:7.2f} {box.bottom:7.2f} {box.right:7.2f} {box.top:7.2f}   {shown}")
    share = 100.0 * len(wanted) / (grid.columns * grid.rows)
    print(f"total in {len(wanted)} windows ({share:.1f}% of the die): " + " ".join(f"{total:>7}" for total in totals))

    for index, cells in enumerate(drawn):
        extra = sorted(cells - set(wanted))
        if extra and not arguments.window:
            print(f"run {index} also drew {len(extra)} window{'s' * (len(extra) > 1)} that another run did not: "
                  + " ".join(f"{column},{row}" for column, row in extra))
    if missing:
        for folder, cell in missing:
            print(f"window {cell[0]},{cell[1]} was not drawn by {folder}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
