# ============================================================================
# check_outline.py
# Outline, aspect, pin edges and pin order
# ============================================================================
"""Usage: check_outline.py --def DEF --released DEF [--max-area UM2] [--break swap|wide]

Holds a layout's die to the slot's area and its 3:1 shape, and its signal
pins to the edges and the order along each edge of a released layout.
--break makes a bad copy of the layout in memory, which must be refused.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from pin_table import edge_of, read_pins  # noqa: E402

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054


def edges_and_order(units, die, pins):
    edges = {}
    positions = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"check_outline: pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            sys.exit(f"check_outline: pin {pin['name']} does not lie on exactly one edge")
        edges[pin["name"]] = edge
        along = shape[2] + shape[4] if edge in ("west", "east") else shape[1] + shape[3]
        positions[pin["name"]] = along / 2 / units
    order = {}
    for edge in sorted(set(edges.values())):
        names = [name for name in edges if edges[name] == edge]
        order[edge] = sorted(names, key=lambda name: positions[name])
    return edges, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--max-area", type=float, default=31000.0)
    parser.add_argument("--break", dest="damage", choices=["swap", "wide"])
    options = parser.parse_args()

    units, die, pins = read_pins(options.layout)
    released_units, released_die, released_pins = read_pins(options.released)

    # Bad copies
    if options.damage == "wide":
        die = (die[0], die[1], die[2] + round(2.0 * units), die[3])
    if options.damage == "swap":
        first = next(pin for pin in pins if pin["name"] == "in_valid")
        second = next(pin for pin in pins if pin["name"] == "in_ready")
        first["shapes"], second["shapes"] = second["shapes"], first["shapes"]

    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"check {name:<12} {'PASS' if passed else 'FAIL'}  {detail}")
        failures += not passed

    # Area and shape
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    area = width * height
    result("die_area", area <= options.max_area, f"{width:.3f} x {height:.3f} um, {area:.1f} um2 "
           f"(limit {options.max_area:.0f})")
    off_width = abs(width - 3 * height)
    off_height = abs(height - width / 3)
    result("aspect", off_width <= SITE_WIDTH + 1e-6 and off_height <= ROW_HEIGHT + 1e-6,
           f"{width / height:.4f}:1, width {off_width:.3f} um from three heights (one track {SITE_WIDTH}), "
           f"height {off_height:.3f} um from a third of the width (one row {ROW_HEIGHT})")

    # Pins against the released layout
    edges, order = edges_and_order(units, die, pins)
    released_edges, released_order = edges_and_order(released_units, released_die, released_pins)
    missing = sorted(set(released_edges) ^ set(edges))
    result("ports", not missing, f"{len(edges)} signal pins" if not missing else f"differ: {' '.join(missing[:8])}")
    moved = sorted(name for name in edges if name in released_edges and edges[name] != released_edges[name])
    result("pin_edges", not moved, "every pin on its released edge" if not moved else
           f"{len(moved)} moved, first {moved[0]} to {edges[moved[0]]}")
    faults = []
    for edge, names in sorted(released_order.items()):
        mine = order.get(edge, [])
        for index, (want, have) in enumerate(zip(names, mine)):
            if want != have:
                faults.append(f"{edge} place {index}: {have}, released {want}")
                break
        else:
            if len(names) != len(mine):
                faults.append(f"{edge}: {len(mine)} pins, released {len(names)}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order.items()))
    result("pin_order", not faults, f"as released ({counts})" if not faults else "; ".join(faults))

    print("PASS: every check passed" if not failures else f"FAIL: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
