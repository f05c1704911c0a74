# ============================================================================
# drc_windows.py
# Rule-deck windows that fall on each 256x256 pin face
# ============================================================================
"""Usage: drc_windows.py DEF DRC_FOLDER [DRC_FOLDER ...]

Lists, for each draw of the rule deck, the windows whose M4 shapes reach
the pin face of a 256x256 SRAM of DEF, so that the deck judged part of the
face's pin access. The face is the macro's pin edge over its height. Needs
Python with the klayout module.
"""

import glob
import os
import re
import sys

import klayout.db as db

MASTER = "fakeram7_256x256"
M4 = (40, 0)
REACH = 0.1


def faces(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = []
    for name, x, y, orient in re.findall(
            r"^\s+- (\S+) " + MASTER + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        x0, y0 = int(x) / units, int(y) / units
        edge = x0 + 33.25 if orient in ("FN", "MY") else x0
        found.append((name.split(".")[0], edge, y0, y0 + 84.0))
    if len(found) != 3:
        sys.exit(f"drc_windows: {len(found)} {MASTER} in {path}, expected 3")
    return found


def clip(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*M4)
    if index is None:
        sys.exit(f"drc_windows: no M4 in {path}")
    box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox()
    return [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    pin_faces = faces(sys.argv[1])
    print(f"{'draw':<40} {'windows':>7}  " + "  ".join(f"{name:<14}" for name, _, _, _ in pin_faces))
    for folder in sys.argv[2:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not paths:
            sys.exit(f"drc_windows: no windows in {folder}")
        hits = {name: [] for name, _, _, _ in pin_faces}
        for path in paths:
            number = int(re.search(r"window(\d+)\.gds$", path).group(1))
            x0, y0, x1, y1 = clip(path)
            for name, edge, bottom, top in pin_faces:
                if x0 <= edge + REACH and x1 >= edge - REACH and y0 <= top and y1 >= bottom:
                    hits[name].append(str(number))
        print(f"{folder:<40} {len(paths):>7}  " + "  ".join(f"{' '.join(hits[name]) or 'none':<14}"
                                                             for name, _, _, _ in pin_faces))


if __name__ == "__main__":
    main()
