#!/usr/bin/env python3
# ============================================================================
# picture.py
# Picture of the region that the ECO changed
# ============================================================================
"""Paints the released cells grey, the ECO's new cells red, its two
flip-flops yellow and the wires of its new nets blue, in the box around every
changed cell, and writes a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

PALETTE = [(0, 0, 0), (20, 20, 20), (80, 80, 80), (40, 40, 90), (255, 40, 40), (255, 230, 0), (90, 200, 255)]
ROW, RELEASED, MACRO, NEW, FLOP, WIRE = 1, 2, 3, 4, 5, 6


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + bytes(row) for row in pixels[::-1].astype(np.uint8))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the changed region.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's change record")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flops", nargs="+", required=True, help="names of the new flip-flops")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--margin", type=float, default=4.0, help="um around the changed cells")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    added = set()
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["added"]:
                added.add(words[2])
    if not added:
        sys.exit("picture: no added cells in %s" % arguments.changes)

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units, int(y) / units, width, height))

    changed = [cell for cell in cells if cell[0] in added]
    x0 = min(cell[2] for cell in changed) - arguments.margin
    y0 = min(cell[3] for cell in changed) - arguments.margin
    x1 = max(cell[2] + cell[4] for cell in changed) + arguments.margin
    y1 = max(cell[3] + cell[5] for cell in changed) + arguments.margin
    scale = arguments.scale
    pixels = np.full((int((y1 - y0) * scale) + 1, int((x1 - x0) * scale) + 1), ROW, dtype=np.uint8)

    def paint(x, y, width, height, colour):
        left, right = int((x - x0) * scale), int((x + width - x0) * scale)
        bottom, top = int((y - y0) * scale), int((y + height - y0) * scale)
        pixels[max(bottom, 0):max(top, bottom + 1), max(left, 0):max(right, left + 1)] = colour

    for name, master, x, y, width, height in cells:
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master) or name in added:
            continue
        paint(x, y, width, height, MACRO if master.startswith("fakeram") else RELEASED)

    # Wires of the nets that only the ECO has
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for entry in re.split(r"\s;\s*\n", nets):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or not head[1].startswith("eco1_"):
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for point in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                x = points[-1][0] if point[0] == "*" else int(point[0]) / units
                y = points[-1][1] if point[1] == "*" else int(point[1]) / units
                points.append((x, y))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                paint(min(xa, xb), min(ya, yb), abs(xb - xa) + 0.04, abs(yb - ya) + 0.04, WIRE)

    for name, master, x, y, width, height in changed:
        paint(x, y, width, height, FLOP if name in arguments.flops else NEW)

    write_png(arguments.png, pixels)
    print("picture: %s, %.1f x %.1f um from (%.1f, %.1f), %d new cells" % (arguments.png, x1 - x0, y1 - y0, x0, y0, len(changed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
