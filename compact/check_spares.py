# ============================================================================
# check_spares.py
# Spare cell groups against their grid
# ============================================================================
"""Usage: check_spares.py DEF [--pitch UM] [--reach UM] [--break drop|move]

Every grid point of the core must hold one group of the specification's
cells and tie, fixed, within --reach of the point. --break makes a bad copy
in memory (one cell dropped, or one group moved), which must be refused.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

GROUP = Counter({"INVx2": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1,
                 "XOR2x1": 1, "AO22x1": 1, "DFFHQNx1": 2, "TIELOx1": 1})
SPARE = re.compile(r"^- (spare_(\d+)_\w+) (\w+)_ASAP7_75t_[LRS]+ \+ (\w+) \( (-?\d+) (-?\d+) \) \w+ ;$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--pitch", type=float, default=36.0)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--break", dest="damage", choices=["drop", "move"])
    options = parser.parse_args()

    text = open(options.layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not rows:
        sys.exit(f"check_spares: no rows in {options.layout}")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    # Groups as placed
    groups = defaultdict(list)
    for line in section.splitlines():
        if not line.strip().startswith("- spare_"):
            continue
        match = SPARE.match(line.strip())
        if not match:
            sys.exit(f"check_spares: spare line not understood: {line.strip()}")
        name, group, cell, status, x, y = match.groups()
        groups[int(group)].append((cell, status, int(x) / units, int(y) / units))
    if options.damage == "drop":
        groups[0].pop()
    if options.damage == "move":
        groups[1] = [(cell, status, x + 30.0, y) for cell, status, x, y in groups[1]]

    # Grid points of the core
    core_x0 = min(x for x, _ in rows) / units
    core_y0 = min(y for _, y in rows) / units
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text, re.M).groups()]
    core_x1, core_y1 = die[2] - core_x0, die[3] - core_y0
    points = []
    centre_y = core_y0 + options.pitch / 2
    while centre_y < core_y1:
        centre_x = core_x0 + options.pitch / 2
        while centre_x < core_x1:
            points.append((centre_x, centre_y))
            centre_x += options.pitch
        centre_y += options.pitch

    # Checks
    faults = []
    if len(groups) != len(points):
        faults.append(f"{len(groups)} groups for {len(points)} grid points")
    worst = (0.0, None)
    for index, members in sorted(groups.items()):
        found = Counter(cell for cell, _, _, _ in members)
        if found != GROUP:
            faults.append(f"group {index} holds {dict(found - GROUP) or ''} lacks {dict(GROUP - found) or ''}")
        if any(status != "FIXED" for _, status, _, _ in members):
            faults.append(f"group {index} is not fixed")
        if index < len(points):
            centre_x = sum(x for _, _, x, _ in members) / len(members)
            centre_y = sum(y for _, _, _, y in members) / len(members)
            distance = abs(centre_x - points[index][0]) + abs(centre_y - points[index][1])
            if distance > worst[0]:
                worst = (distance, index)
            if distance > options.reach:
                faults.append(f"group {index} stands {distance:.1f} um from its grid point")
    cells = sum(len(members) for members in groups.values())
    print(f"spare groups: {len(groups)} on {len(points)} grid points of {options.pitch:.0f} um, {cells} cells, "
          f"farthest group {worst[0]:.1f} um from its point (group {worst[1]}, limit {options.reach:.1f})")
    for fault in faults[:10]:
        print(f"FAIL: {fault}")
    print("check spares       " + ("PASS" if not faults else f"FAIL  {len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
