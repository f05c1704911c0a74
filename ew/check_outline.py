# ============================================================================
# check_outline.py
# Outline, aspect and pin plan of the east-west slot
# ============================================================================
"""Usage: check_outline.py --def DEF --released DEF|LEF [--max-area UM2] [--break move|order|wide]

Holds the die to the slot's area and to 2:1 with its long edges east-west,
and every signal pin to its planned edge and bus order: in_* on the west
edge, out_* on the east edge, every other signal pin on the north edge,
none on the south edge. The ports must be the released layout's, read from
its DEF or its abstract. --break makes a bad copy in memory, which must be
refused.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import re  # noqa: E402
from collections import defaultdict  # noqa: E402

from pin_table import edge_of, read_pins  # noqa: E402

ASPECT = 2.0
ASPECT_TOLERANCE = 0.005

# North edge, west to east: the slave and the AXI clock domain's pins west
# of core_clk, the core reset and scan east of it
NORTH_WEST = ("s_axi_", "strobe_", "axi_rst_n", "axi_clk")
NORTH_EAST = ("core_rst_n", "scan_")


def signal_groups(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        shape = pin["shapes"][0]
        edge = edge_of(shape, die) if len(pin["shapes"]) == 1 else None
        along = (shape[2] + shape[4]) // 2 if edge in ("west", "east") else (shape[1] + shape[3]) // 2
        groups[bus].append({"bit": bit, "edge": edge or "no single", "direction": pin["direction"], "along": along})
    return groups


def port_names(groups):
    return {(bus, item["bit"], item["direction"]) for bus, items in groups.items() for item in items}


def abstract_ports(path):
    """Signal ports of an abstract as (bus, bit, direction)."""
    names = set()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name, direction, use = words[1], None, "SIGNAL"
            elif name and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif name and words[:1] == ["USE"]:
                use = words[1]
            elif name and words == ["END", name]:
                if use not in ("POWER", "GROUND"):
                    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
                    names.add((match.group(1), int(match.group(2)), direction) if match else (name, None, direction))
                name = None
    if not names:
        raise SystemExit(f"check_outline: no signal pins in {path}")
    return names


def planned_edge(bus):
    if bus.startswith("in_"):
        return "west"
    if bus.startswith("out_"):
        return "east"
    return "north"


def damage(pins, die, units, kind):
    by_name = {pin["name"]: pin for pin in pins}
    if kind == "move":
        layer, x0, y0, x1, y1 = by_name["in_data[0]"]["shapes"][0]
        width = y1 - y0
        by_name["in_data[0]"]["shapes"] = [("M5", die[2] // 2 - width, die[3] - (x1 - x0), die[2] // 2, die[3])]
    elif kind == "order":
        first, second = by_name["out_data[3]"], by_name["out_data[4]"]
        first["shapes"], second["shapes"] = second["shapes"], first["shapes"]
    elif kind == "wide":
        return (die[0], die[1], die[2] + round(2.0 * units), die[3])
    return die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--max-area", type=float, default=31000.0)
    parser.add_argument("--break", dest="damage", choices=["move", "order", "wide"])
    options = parser.parse_args()

    units, die, pins = read_pins(options.layout)
    if options.released.endswith(".lef"):
        released_names = abstract_ports(options.released)
    else:
        _, released_die, released_pins = read_pins(options.released)
        released_names = port_names(signal_groups(released_pins, released_die))
    if options.damage:
        die = damage(pins, die, units, options.damage)

    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"check {name:<12} {'PASS' if passed else 'FAIL'}  {detail}")
        failures += not passed

    # Area and shape
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    area = width * height
    result("die_area", area <= options.max_area,
           f"{width:.3f} x {height:.3f} um, {area:.1f} um2 (limit {options.max_area:.0f})")
    ratio = width / height
    result("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and width > height,
           f"{ratio:.4f}:1, long edges {'east-west' if width > height else 'north-south'} "
           f"(2:1 within {100 * ASPECT_TOLERANCE:.1f} %)")

    # Ports against the released layout
    groups = signal_groups(pins, die)
    names = port_names(groups)
    differ = sorted(f"{bus}[{bit}]" if bit is not None else bus for bus, bit, _ in names ^ released_names)
    result("ports", not differ, f"{len(names)} signal pins as released" if not differ else
           f"differ from the released: {' '.join(differ[:8])}")

    # Edges
    misplaced = []
    counts = {}
    for bus, items in sorted(groups.items()):
        for item in items:
            counts[item["edge"]] = counts.get(item["edge"], 0) + 1
            if item["edge"] != planned_edge(bus):
                name = bus if item["bit"] is None else f"{bus}[{item['bit']}]"
                misplaced.append(f"{name} on {item['edge']} edge")
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    result("pin_edges", not misplaced and "south" not in counts,
           f"every pin on its planned edge, none on the south ({summary})" if not misplaced else
           f"{len(misplaced)} off their edges, first {misplaced[0]}")

    # Bit order along each edge, and the north edge's halves
    disordered = []
    for bus, items in sorted(groups.items()):
        bits = sorted((item for item in items if item["bit"] is not None), key=lambda item: item["bit"])
        steps = [second["along"] - first["along"] for first, second in zip(bits, bits[1:])]
        if steps and not all(step > 0 for step in steps):
            disordered.append(bus)
    clock = groups["core_clk"][0]["along"] if "core_clk" in groups else None
    for bus, items in sorted(groups.items()):
        west = bus.startswith(NORTH_WEST)
        east = bus.startswith(NORTH_EAST)
        if clock is None or not (west or east):
            continue
        if any((item["along"] >= clock) if west else (item["along"] <= clock) for item in items):
            disordered.append(f"{bus} on the wrong side of core_clk")
    result("pin_order", not disordered, "every bus in bit order, the north groups either side of core_clk"
           if not disordered else f"out of order: {', '.join(disordered[:6])}")

    print("PASS: every check passed" if not failures else f"FAIL: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
