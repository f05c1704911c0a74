# ============================================================================
# congestion_map.py
# Picture of global-route congestion over the SRAMs
# ============================================================================
"""Usage: congestion_map.py --def DEF --report RPT --lef LEF... --png PNG [--scale PX]

Draws the die, the SRAMs (grey) and every gcell of the router's congestion
report, red for horizontal and blue for vertical, brighter with more
tracks over the adjusted capacity.
"""

import argparse
import re
import struct
import sys
import zlib


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    options = parser.parse_args()

    text = open(options.layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    sizes = macro_sizes(options.lef)
    macros = []
    for master, x, y, orient in re.findall(r"^\s+- \S+ (fakeram\S*) .*?\+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            sys.exit(f"congestion_map: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    if not macros:
        sys.exit(f"congestion_map: no SRAM in {options.layout}")

    report = open(options.report).read()
    cells = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
    if report.count("violation type:") != len(cells):
        sys.exit(f"congestion_map: {report.count('violation type:')} reports, {len(cells)} understood")

    # Raster, north up
    width = int((die[2] - die[0]) * options.scale) + 1
    height = int((die[3] - die[1]) * options.scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * options.scale)), min(height, int(y1 * options.scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * options.scale)), min(width, int(x1 * options.scale) + 1)):
                pixels[3 * (line + column):3 * (line + column) + 3] = bytes(colour)

    for x, y, macro_width, macro_height in macros:
        fill(x, y, x + macro_width, y + macro_height, (150, 150, 150))
    for kind, capacity, usage, over, x0, y0, x1, y1 in cells:
        level = min(255, 120 + 45 * int(over))
        colour = (level, 40, 40) if kind == "Horizontal" else (40, 80, level)
        pad = 1.0
        fill(float(x0) - pad, float(y0) - pad, float(x1) + pad, float(y1) + pad, colour)
    write_png(options.png, width, height, pixels)
    print(f"congestion_map: {len(cells)} gcells over the adjusted capacity, {len(macros)} SRAMs, {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
