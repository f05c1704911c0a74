#!/usr/bin/env python3
# ============================================================================
# windows.py
# Rule-deck windows that hold the ECO's spares and nets
# ============================================================================
"""Reads the window GDS files that drc runs of the sign-off command wrote,
finds the 10 um square of the die that each window covers, and lists which
used spare cells and patched nets lie in a drawn square."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        places[match[1].replace("\\", "")] = (int(match[2]) / units, int(match[3]) / units)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    points = {}
    for entry in re.split(r"\s;\s*\n", nets):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        found = []
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                last = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                found.append(last)
        points[head[1].replace("\\", "")] = found
    return die, places, points


class Grid:
    def __init__(self, die):
        left, bottom, right, top = die
        self.left, self.bottom = left, bottom
        self.columns = math.ceil((right - left) / WINDOW_UM)
        self.lines = math.ceil((top - bottom) / WINDOW_UM)
        self.width = (right - left) / self.columns
        self.height = (top - bottom) / self.lines

    def square(self, x, y):
        column = min(max(int((x - self.left) / self.width), 0), self.columns - 1)
        line = min(max(int((y - self.bottom) / self.height), 0), self.lines - 1)
        return column, line


def window_square(path, grid):
    """The square of a window: every shape in a window's file touches that
    square grown by the check's margin, but for the shapes of the one tap
    cell that the check adds, so it is the square that the most shapes
    touch."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = {}
    total = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            x0, y0 = box.left * layout.dbu - MARGIN_UM, box.bottom * layout.dbu - MARGIN_UM
            x1, y1 = box.right * layout.dbu + MARGIN_UM, box.top * layout.dbu + MARGIN_UM
            first, low = grid.square(x0, y0)
            last, high = grid.square(x1, y1)
            for column in range(first, last + 1):
                for line in range(low, high + 1):
                    counts[column, line] = counts.get((column, line), 0) + 1
            total += 1
    if not total:
        raise SystemExit(f"windows: {path} holds no shapes")
    square, count = max(counts.items(), key=lambda item: item[1])
    if count < 0.9 * total:
        raise SystemExit(f"windows: {path} fits no square ({count} of {total} shapes)")
    return square


def main():
    parser = argparse.ArgumentParser(description="Rule-deck windows that hold the ECO's spares and nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True, help="the patch report")
    parser.add_argument("--changed", required=True, help="the patched nets, one a line")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                        help="a name and the drc folder of a sign-off run")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    die, places, points = read_def(arguments.def_file)
    grid = Grid(die)
    spares = [line.split()[1] for line in open(arguments.patch) if line.startswith("spare ")]
    nets = [line.strip() for line in open(arguments.changed) if line.strip()]
    targets = {}
    for name in spares:
        if name not in places:
            raise SystemExit(f"windows: spare {name} is not in the DEF")
        targets[f"spare {name}"] = {grid.square(*places[name])}
    for name in nets:
        if not points.get(name):
            raise SystemExit(f"windows: net {name} has no wires in the DEF")
        targets[f"net {name}"] = {grid.square(x, y) for x, y in points[name]}

    drawn = {}
    lines = []
    for run, folder in arguments.run:
        files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            raise SystemExit(f"windows: no window files in {folder}")
        squares = {window_square(path, grid) for path in files}
        if len(squares) != len(files):
            raise SystemExit(f"windows: {folder} gives {len(files)} windows but {len(squares)} squares")
        drawn[run] = squares
        lines.append(f"run {run}: {len(files)} windows")

    covered = 0
    for target, squares in targets.items():
        runs = [run for run, found in drawn.items() if squares & found]
        covered += bool(runs)
        lines.append(f"{target:36s} {len(squares):3d} squares, drawn in {' '.join(runs) or 'none'}")
    lines.append(f"targets {len(targets)}, in a drawn window {covered}")
    Path(arguments.report).write_text("# Generated by eco/eco2_pair_done/windows.py\n" + "\n".join(lines) + "\n")
    print(f"windows: {covered} of {len(targets)} spares and nets lie in a drawn window")
    return 0 if covered == len(targets) else 1


if __name__ == "__main__":
    sys.exit(main())
