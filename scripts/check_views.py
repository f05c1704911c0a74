# ============================================================================
# check_views.py
# Hand-off abstract and timing views against the layout
# ============================================================================
"""Usage: check_views.py --def DEF --netlist V --lef LEF (--lib LIB --flat TSV)..."""

import argparse
import re
import sys

# Both the DEF and the LEF hold whole database units, so a pin may differ
# only by the rounding of one unit.
POSITION_TOLERANCE = 0.002

# An arc may be less safe than flat timing by 2 ps, which covers the
# interpolation of the output tables to the load and the flat run's reading
# of the SPEF. It may be safer by 10 ps, because the model's setup on three
# AXI inputs lies up to 8.3 ps above the flat figure at SS.
OPTIMISM_LIMIT = 2.0
PESSIMISM_LIMIT = 10.0

# Output load of the integration constraints, in fF. The view's tables
# count the pin's own capacitance in the load as well.
OUTPUT_LOAD = 10.0

# Layers that must be closed over the die, except around their pins
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
PIN_CLEARANCE = 0.048

failures = 0


def fail(kind, name, detail):
    global failures
    failures += 1
    print(f"FAIL {kind} {name}: {detail}")


def refuse(path, line_number, text):
    print(f"ERROR {path}:{line_number}: cannot read: {text.strip()[:80]}")
    sys.exit(2)


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        refuse(path, 0, error.strerror)


# ----------------------------------------------------------------------------
# Layout: die and pins of the final DEF, ports of the netlist
# ----------------------------------------------------------------------------
def read_def(path):
    die, pins, name, units, section = None, {}, None, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                return die, pins
            elif section and words[:1] == ["-"]:
                name = words[1]
                pins[name] = {"direction": words[words.index("DIRECTION") + 1], "shapes": []}
            elif section and words[:2] == ["+", "LAYER"]:
                pins[name]["shapes"].append([words[2]] + [float(words[i]) / units for i in (4, 5, 8, 9)])
            elif section and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED") and words[6] == "N":
                x, y = float(words[3]) / units, float(words[4]) / units
                for shape in pins[name]["shapes"]:
                    if len(shape) == 5:
                        shape[1:] = [shape[1] + x, shape[2] + y, shape[3] + x, shape[4] + y, True]
            elif section and words not in (["+", "PORT"], ["+", "SPECIAL"]):
                refuse(path, number, line)
    refuse(path, 0, "no PINS section")


def read_netlist(path):
    ports = {}
    for number, line in enumerate(lines_of(path), 1):
        if re.match(r"\s*(input|output|inout)\b", line):
            match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*", line)
            if not match:
                refuse(path, number, line)
            kind, high, low, name = match.groups()
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            ports.update((bit, kind) for bit in bits)
    return ports


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
LEF_STATEMENT = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|SIZE|DIRECTION|USE|LAYER|RECT)\s.*;"
                           r"|(UNITS|PORT|OBS|END\b.*|MACRO\s+\S+|PIN\s+\S+)|#.*|")


def read_lef(path):
    size, pins, obstructions, pin, layer = None, {}, {}, None, None
    for number, line in enumerate(lines_of(path), 1):
        if not LEF_STATEMENT.fullmatch(line.strip()):
            refuse(path, number, line)
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["DIRECTION"]:
            pins[pin]["direction"] = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rect = [float(word) for word in words[1:5]]
            if pin:
                pins[pin]["shapes"].append([layer] + rect)
            else:
                obstructions.setdefault(layer, []).append(rect)
    if size is None or not pins or not obstructions:
        refuse(path, 0, "no SIZE, PIN or OBS")
    return size, pins, obstructions


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def check_lef(path, die, def_pins):
    size, pins, obstructions = read_lef(path)
    if abs(size[0] - die[0]) > POSITION_TOLERANCE or abs(size[1] - die[1]) > POSITION_TOLERANCE:
        fail("lef", "SIZE", f"{size} against the die {die}")
    for name in sorted(set(pins) | set(def_pins)):
        if name not in pins or name not in def_pins:
            fail("lef", name, "pin in only one of the LEF and the DEF")
            continue
        if pins[name]["direction"] != def_pins[name]["direction"]:
            fail("lef", name, f"direction {pins[name]['direction']} against {def_pins[name]['direction']}")
        ours = sorted(shape[:5] for shape in pins[name]["shapes"])
        theirs = sorted(shape[:5] for shape in def_pins[name]["shapes"])
        if len(ours) != len(theirs) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:]))
                                           > POSITION_TOLERANCE for a, b in zip(ours, theirs)):
            fail("lef", name, f"shapes {ours[:2]} against the DEF's {theirs[:2]}")

    # Only the clearance around a pin of the layer may stay open. The areas
    # add up only if no two obstructions overlap.
    die_area = die[0] * die[1]
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        if any(area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]) > 0
               for i, a in enumerate(rects) for b in rects[i + 1:]):
            fail("lef", layer, "obstructions overlap, open area not judged")
            continue
        holes = sum(area([s[1] - PIN_CLEARANCE, s[2] - PIN_CLEARANCE, s[3] + PIN_CLEARANCE, s[4] + PIN_CLEARANCE])
                    for pin in pins.values() for s in pin["shapes"] if s[0] == layer)
        open_area = die_area - sum(area(rect) for rect in obstructions.get(layer, []))
        if open_area > holes + 1e-6:
            fail("lef", layer, f"{open_area:.3f} um2 left open, {holes:.3f} um2 of it at pins")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def tokens(path):
    text = "\n".join(lines_of(path))
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            refuse(path, line, text[position:position + 40])
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token.strip('"'), line
        line += token.count("\n")
        position = match.end()


def parse_group(stream, path):
    group = {"attributes": {}, "groups": []}
    for name, number in stream:
        if name == "}":
            return group
        mark, _ = next(stream, (None, 0))
        if mark == ":":
            group["attributes"][name] = next(stream)[0]
            if next(stream, (None, 0))[0] != ";":
                refuse(path, number, name)
            continue
        if mark != "(":
            refuse(path, number, name)
        arguments = []
        for token, _ in stream:
            if token == ")":
                break
            if token != ",":
                arguments.append(token)
        after, _ = next(stream, (None, 0))
        if after == "{":
            child = parse_group(stream, path)
            child.update(kind=name, arguments=arguments)
            group["groups"].append(child)
        elif after == ";":
            group["attributes"][name] = arguments
        else:
            refuse(path, number, name)
    return group


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(table, templates, load):
    """The table at zero transition, interpolated to the load if it has one."""
    template = templates[table["arguments"][0]]
    row = numbers(table["attributes"]["values"][0])
    if numbers(template["index_1"][0])[0] != 0.0:
        raise ValueError(f"{table['arguments'][0]} does not start at zero transition")
    if template.get("variable_2") != "total_output_net_capacitance":
        return row[0]
    loads = numbers(template["index_2"][0])
    upper = max(1, next((i for i, value in enumerate(loads) if value >= load), len(loads) - 1))
    share = (load - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
    return row[upper - 1] + share * (row[upper] - row[upper - 1])


def read_liberty(path):
    stream = tokens(path)
    top = parse_group(stream, path)
    libraries = children(top, "library")
    cells = [cell for library in libraries for cell in children(library, "cell")]
    if len(libraries) != 1 or len(cells) != 1:
        refuse(path, 0, "not one library with one cell")
    templates = {template["arguments"][0]: template["attributes"] for template in children(libraries[0], "lu_table_template")}
    pins = {}
    for bus in children(cells[0], "bus"):
        for pin in children(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            pins[pin["arguments"][0]] = pin
    pins.update((pin["arguments"][0], pin) for pin in children(cells[0], "pin"))

    arcs = {}
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            load = OUTPUT_LOAD + float(pin["attributes"].get("capacitance", 0.0))
            values = [table_value(table, templates, load) for table in timing["groups"]
                      if table["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if kind in ("setup_rising", "hold_rising"):
                arcs[(name, clock, "late" if kind == "setup_rising" else "early")] = max(values)
            elif kind == "rising_edge" and "sdf_cond" in timing["attributes"]:
                arcs[(name, clock, "early")] = min(values)
            elif kind == "rising_edge":
                arcs[(name, clock, "late")] = max(values)
    return libraries[0]["arguments"][0], pins, arcs


def read_flat(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != ["port", "clock", "late", "early"]:
        refuse(path, 1, lines[0] if lines else "empty")
    flat = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(re.fullmatch(r"-?[0-9.]+|-", value) for value in fields[2:]):
            refuse(path, number, line)
        for column, value in zip(("late", "early"), fields[2:]):
            if value != "-":
                flat[(fields[0], fields[1], column)] = float(value)
    if not flat:
        refuse(path, 0, "no timing")
    return flat


def check_liberty(path, flat_path, netlist_ports):
    library, pins, arcs = read_liberty(path)
    corner = library.rsplit("_", 1)[-1]
    directions = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
    for name in sorted(set(directions) | set(netlist_ports)):
        if directions.get(name) != netlist_ports.get(name):
            fail(f"port {corner}", name, f"{directions.get(name)} in the view, {netlist_ports.get(name)} in the netlist")
    if not arcs:
        refuse(path, 0, "no arcs")
    for name, pin in pins.items():
        kinds = {timing["attributes"].get("timing_type") for timing in children(pin, "timing")}
        if pin["attributes"].get("clock") == "true" and not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            fail(f"latency {corner}", name, "clock pin without its clock tree delays")
    flat = read_flat(flat_path)
    # Pessimism is a later setup or clock to output, a longer hold, or an
    # earlier first change of an output.
    optimism = pessimism = 0.0
    for key in sorted(set(arcs) | set(flat)):
        port, clock, column = key
        if key not in arcs or key not in flat:
            fail(f"arc {corner}", port, f"{column} to {clock} only in the {'view' if key in arcs else 'flat timing'}")
            continue
        sign = -1 if column == "early" and directions[port] == "output" else 1
        error = sign * (arcs[key] - flat[key])
        optimism, pessimism = max(optimism, -error), max(pessimism, error)
        if not -OPTIMISM_LIMIT <= error <= PESSIMISM_LIMIT:
            fail(f"arc {corner}", port, f"{column} to {clock}: {arcs[key]:.2f} ps in the view, {flat[key]:.2f} flat")
    print(f"views {corner}: {len(arcs)} arcs, at most {optimism:.2f} ps less safe and {pessimism:.2f} ps safer than flat")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--flat", action="append", required=True)
    options = parser.parse_args()
    if len(options.lib) != len(options.flat):
        parser.error("one --flat for each --lib")

    # A view that breaks the reader's expectations is not judged at all.
    try:
        die, def_pins = read_def(options.def_file)
        check_lef(options.lef, die, def_pins)
        ports = read_netlist(options.netlist)
        for lib, flat in zip(options.lib, options.flat):
            check_liberty(lib, flat, ports)
    except (OSError, KeyError, IndexError, ValueError, StopIteration) as error:
        print(f"ERROR views not judged: {type(error).__name__} {error}")
        sys.exit(2)
    print(f"views: {'FAIL' if failures else 'PASS'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
