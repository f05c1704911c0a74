# ============================================================================
# pin_table.py
# RST tables of the macro's pins from a DEF
# ============================================================================
"""Usage: pin_table.py DEF

Prints the signal pins grouped by bus and the supply straps as RST list
tables. Positions are pin centres in um from the die's south-west corner,
along the edge the pin lies on.
"""

import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "south", "north", "east"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def um(value, units):
    return f"{value / units:.3f}"


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units_match or not die_match or not section:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    units = int(units_match.group(1))
    die = tuple(int(value) for value in die_match.groups())

    pins = []
    for entry in re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        rects = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        origin = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not rects or not origin:
            fail(f"pin {name} has no direction, shape or placement")
        if origin.group(3) != "N":
            fail(f"pin {name} is placed {origin.group(3)}; only N is handled")
        x0, y0 = int(origin.group(1)), int(origin.group(2))
        shapes = [(layer, x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d)) for layer, a, b, c, d in rects]
        pins.append({"name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})

    if len(pins) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins, {len(pins)} found")
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
    found = [edge for edge in EDGE_ORDER if touches[edge]]
    return found[0] if len(found) == 1 else None


def signal_groups(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            fail(f"pin {pin['name']} does not lie on exactly one edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (shape[2] + shape[4]) // 2 if edge in ("west", "east") else (shape[1] + shape[3]) // 2
        groups[bus].append({"bit": bit, "edge": edge, "layer": shape[0], "direction": pin["direction"],
                            "along": along, "size": (shape[3] - shape[1], shape[4] - shape[2])})

    rows = []
    for bus, members in groups.items():
        for key in ("edge", "layer", "direction", "size"):
            if len({member[key] for member in members}) != 1:
                fail(f"bus {bus} mixes {key}s")
        members.sort(key=lambda member: -1 if member["bit"] is None else member["bit"])
        steps = [abs(b["along"] - a["along"]) for a, b in zip(members, members[1:])]
        rows.append({"bus": bus, "members": members, "steps": steps, **{key: members[0][key]
                     for key in ("edge", "layer", "direction", "size")}})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), min(member["along"] for member in row["members"])))
    return rows


def csv_table(title, widths, header, lines):
    def cells(items):
        return ", ".join(f'"{item}"' for item in items)
    out = [f".. csv-table:: {title}", f"   :header: {cells(header)}", f"   :widths: {' '.join(map(str, widths))}", ""]
    return out + [f"   {cells(line)}" for line in lines]


def signal_table(rows, units):
    lines = []
    for row in rows:
        members = row["members"]
        if members[0]["bit"] is None:
            name, bits = f"``{row['bus']}``", "1"
        else:
            name, bits = f"``{row['bus']}[{members[-1]['bit']}:{members[0]['bit']}]``", str(len(members))
        first, last = um(members[0]["along"], units), um(members[-1]["along"], units)
        if row["steps"]:
            low, high = um(min(row["steps"]), units), um(max(row["steps"]), units)
            pitch = low if low == high else f"{low} to {high}"
        else:
            pitch = ""
        axis = "y" if row["edge"] in ("west", "east") else "x"
        lines.append([name, row["direction"].lower(), row["layer"], row["edge"], bits,
                      f"{axis} = {first}", f"{axis} = {last}" if len(members) > 1 else "", pitch])
    header = ["Pins", "Dir", "Layer", "Edge", "Bits", "Lowest bit (um)", "Highest bit (um)", "Pitch (um)"]
    return csv_table("Signal pins", [24, 8, 8, 8, 6, 16, 16, 14], header, lines)


def supply_table(pins, units):
    lines = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        spans = {(shape[2], shape[4]) for shape in pin["shapes"]}
        if len(layers) != 1 or len(widths) != 1 or len(spans) != 1:
            fail(f"supply pin {pin['name']} has straps of more than one layer, width or length")
        centres = sorted((shape[1] + shape[3]) // 2 for shape in pin["shapes"])
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            fail(f"supply pin {pin['name']} has straps at uneven pitch")
        y0, y1 = spans.pop()
        lines.append([f"``{pin['name']}``", layers.pop(), str(len(centres)), um(widths.pop(), units),
                      um(steps.pop(), units) if steps else "", f"{um(centres[0], units)} to {um(centres[-1], units)}",
                      f"{um(y0, units)} to {um(y1, units)}"])
    if not lines:
        fail("no supply pins")
    header = ["Pin", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)", "Extent, y (um)"]
    return csv_table("Supply pins", [10, 8, 8, 12, 12, 26, 24], header, lines)


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py DEF")
    units, die, pins = read_pins(sys.argv[1])
    rows = signal_groups(pins, die)
    sizes = sorted({(row["layer"], row["size"]) for row in rows})

    out = [f".. Generated by: python3 scripts/pin_table.py {sys.argv[1]}", "",
           f"The two tables below are generated from ``{sys.argv[1]}`` by",
           "``scripts/pin_table.py`` with that file as its argument. The signal pins",
           "are grouped by bus, and each position is the centre of the lowest or the",
           "highest bit along its edge, in um from the die's south-west corner.", ""]
    out += signal_table(rows, units)
    out.append("")
    shapes = [f"{um(width, units)} x {um(height, units)} um on {layer}" for layer, (width, height) in sizes]
    out.append("The pin shapes are " + " and ".join(shapes) + ".")
    out.append("")
    out.append("The supply pins are the straps listed below.")
    out.append("")
    out += supply_table(pins, units)
    out.append("")
    out.append(".. End of generated part")
    print("\n".join(out))


if __name__ == "__main__":
    main()
