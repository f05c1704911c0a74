#!/usr/bin/env python3
# ============================================================================
# picture.py
# Picture of the spare cells and wires that ECO 2 uses
# ============================================================================
"""Paints the base's cells grey, the SRAMs blue-grey, unused spare cells
dark red, the ECO's spare cells red, its flip-flops yellow and the wires of
the patched nets light blue, in the box around them, and writes a PNG."""

import argparse
import re
import struct
import sys
import zlib

PALETTE = [(0, 0, 0), (20, 20, 20), (80, 80, 80), (40, 40, 90), (110, 30, 30), (255, 40, 40), (255, 230, 0),
           (90, 200, 255)]
ROW, CELL, MACRO, SPARE, USED, FLOP, WIRE = 1, 2, 3, 4, 5, 6, 7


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


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in reversed(range(height)):
        raw.append(0)
        for column in range(width):
            raw.extend(PALETTE[pixels[row * width + column]])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the ECO's spare cells and wires.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True, help="the patch report")
    parser.add_argument("--changed", required=True, help="the patched nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the used spares and wires")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    used = {}
    with open(arguments.patch) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["spare"]:
                used[words[1]] = words[2].startswith("DFF")
    if not used:
        sys.exit(f"picture: no used spares in {arguments.patch}")
    with open(arguments.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, components):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    segments = []
    drawn = 0
    for entry in re.split(r"\s;\s*\n", nets):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head[1].replace("\\", "") not in changed:
            continue
        drawn += 1
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for point in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                x = points[-1][0] if point[0] == "*" else int(point[0]) / units
                y = points[-1][1] if point[1] == "*" else int(point[1]) / units
                points.append((x, y))
            segments += list(zip(points, points[1:]))

    spares = [cell for cell in cells if cell[0] in used]
    if len(spares) != len(used):
        sys.exit("picture: a used spare is missing from the DEF")
    ends = [point for segment in segments for point in segment]
    x0 = min([cell[2] for cell in spares] + [x for x, _ in ends]) - arguments.margin
    y0 = min([cell[3] for cell in spares] + [y for _, y in ends]) - arguments.margin
    x1 = max([cell[2] + cell[4] for cell in spares] + [x for x, _ in ends]) + arguments.margin
    y1 = max([cell[3] + cell[5] for cell in spares] + [y for _, y in ends]) + arguments.margin
    scale = arguments.scale
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray([ROW]) * (width * height)

    def paint(x, y, size_x, size_y, colour):
        left, right = int((x - x0) * scale), int((x + size_x - x0) * scale)
        bottom, top = int((y - y0) * scale), int((y + size_y - y0) * scale)
        for row in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            for column in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[row * width + column] = colour

    for name, master, x, y, size_x, size_y in cells:
        if x + size_x < x0 or x > x1 or y + size_y < y0 or y > y1:
            continue
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master) or name in used:
            continue
        if master.startswith("fakeram"):
            paint(x, y, size_x, size_y, MACRO)
        elif name.startswith("spare_"):
            paint(x, y, size_x, size_y, SPARE)
        else:
            paint(x, y, size_x, size_y, CELL)

    for (xa, ya), (xb, yb) in segments:
        paint(min(xa, xb), min(ya, yb), abs(xb - xa) + 0.1, abs(yb - ya) + 0.1, WIRE)

    for name, master, x, y, size_x, size_y in spares:
        paint(x, y, size_x, size_y, FLOP if used[name] else USED)

    write_png(arguments.png, pixels, width, height)
    print(f"picture: {arguments.png}, {x1 - x0:.1f} x {y1 - y0:.1f} um from ({x0:.1f}, {y0:.1f}), "
          f"{len(spares)} spares, {drawn} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
