#!/usr/bin/env python3
# ============================================================================
# cone.py
# Fan-in cones of the changed registers, as layout edits
# ============================================================================
"""Reads the reference netlist of the changed RTL and writes the Tcl lists that
eco.tcl applies to the routed database: the new registers, every register
whose fan-in reaches one, and the combinational cells of their cones."""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeram")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    pattern = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\[\d+:\d+\])|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(.))")
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, word, bus, constant, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif word or bus or constant:
            yield word or bus or constant
        elif other and not other.isspace():
            yield other


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) and ports as bit -> direction."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = {}
    ports = {}
    index = 0
    while index < len(stream):
        word = stream[index]
        if word in ("input", "output", "inout"):
            index += 1
            width = None
            if re.match(r"^\[\d+:\d+\]$", stream[index]):
                high, low = map(int, stream[index][1:-1].split(":"))
                width = (high, low)
                index += 1
            while stream[index] != ";":
                if stream[index] != ",":
                    name = stream[index]
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            ports["%s[%d]" % (name, bit)] = word
                    else:
                        ports[name] = word
                index += 1
        elif word in ("module", "wire", "endmodule"):
            while index < len(stream) and stream[index] != ";" and word != "endmodule":
                index += 1
        elif index + 2 < len(stream) and stream[index + 2] == "(" and re.match(r"^[A-Za-z]", word):
            cell, name = word, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    assert stream[index + 2] == "(", "unreadable connection of %s" % name
                    if stream[index + 3] == ")":
                        index += 4
                        continue
                    if stream[index + 3] == "{":
                        end = stream.index("}", index + 3)
                        bits = [word for word in stream[index + 4:end] if word != ","]
                        for offset, net in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = net
                        index = end + 1
                    else:
                        pins[pin] = stream[index + 3]
                        index += 4
                    assert stream[index] == ")", "unreadable connection of %s.%s" % (name, pin)
                    index += 1
                else:
                    index += 1
            instances[name] = (cell, pins)
        index += 1
    return instances, ports


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def is_register(cell):
    return bool(SEQUENTIAL.match(cell)) and not cell.startswith("ICG")


def drivers_and_loads(instances, ports, directions):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            sys.exit("cone: no LEF for cell %s" % cell)
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit("cone: %s has no pin %s" % (cell, pin))
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit("cone: net %s has two drivers" % net)
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
    return driver, loads


def fan_in(register, instances, driver):
    """Combinational cells behind the register's D pin, and the nets where the
    cone meets registers, macros and ports."""
    cells = []
    boundary = set()
    seen = set()
    stack = [instances[register][1]["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            sys.exit("cone: net %s in the cone of %s has no driver" % (net, register))
        source, pin = driver[net]
        if source == "port":
            boundary.add(net)
            continue
        cell, pins = instances[source]
        if is_register(cell) or MACRO.match(cell) or cell.startswith("ICG"):
            boundary.add(net)
            continue
        cells.append(source)
        for input_pin, input_net in pins.items():
            if input_net != net:
                stack.append(input_net)
    return cells, boundary


def main():
    parser = argparse.ArgumentParser(description="Write the cone edits of a functional change.")
    parser.add_argument("--reference", required=True, help="netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--tcl", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--report", required=True, help="summary of the cones")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    reference, reference_ports = read_netlist(arguments.reference)
    released, released_ports = read_netlist(arguments.released)
    driver, loads = drivers_and_loads(reference, reference_ports, directions)

    if set(reference_ports) != set(released_ports):
        sys.exit("cone: the ports differ: %s" % sorted(set(reference_ports) ^ set(released_ports)))

    # Registers by name
    reference_registers = {name for name, (cell, _) in reference.items() if is_register(cell)}
    released_registers = {name for name, (cell, _) in released.items() if is_register(cell)}
    new_registers = sorted(reference_registers - released_registers)
    lost_registers = sorted(released_registers - reference_registers)
    if lost_registers:
        sys.exit("cone: registers of the released layout missing from the reference: %s" % lost_registers[:10])
    if not new_registers:
        sys.exit("cone: the reference adds no register")

    # A register changes when its fan-in reaches a new register.
    new_outputs = {reference[name][1][pin]: name for name in new_registers
                   for pin in ("QN", "Q") if pin in reference[name][1]}
    reached = set()
    stack = list(new_outputs)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads[net]:
            cell, pins = reference[load]
            if is_register(cell):
                if pin != "D":
                    sys.exit("cone: a new register reaches %s.%s" % (load, pin))
                reached.add(load)
            elif MACRO.match(cell) or cell.startswith("ICG"):
                sys.exit("cone: a new register reaches %s.%s" % (load, pin))
            else:
                stack.extend(net for output, net in pins.items() if directions[cell][output] == "OUTPUT")
    cones = {}
    for register in sorted(reached | set(new_registers)):
        cones[register] = fan_in(register, reference, driver)
    changed = sorted(set(cones) - set(new_registers))

    # Every load of a new register lies in a listed cone.
    cone_cells = set()
    for cells, _ in cones.values():
        cone_cells.update(cells)
    for net, register in new_outputs.items():
        for load, pin in loads[net]:
            if load not in cone_cells and load not in cones:
                sys.exit("cone: %s feeds %s.%s outside the listed cones" % (register, load, pin))

    # Nets inside the cones are new; boundary nets are found in the layout.
    new_nets = set()
    for name in cone_cells:
        for pin, net in reference[name][1].items():
            if directions[reference[name][0]][pin] == "OUTPUT":
                new_nets.add(net)
    new_nets.update(new_outputs)

    def net_reference(net):
        if net in new_nets:
            return "{new %s%s}" % (arguments.prefix, re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_"))
        source, pin = driver[net]
        if source == "port":
            return "{port {%s}}" % net
        return "{pin {%s} %s}" % (source, pin)

    def cell_name(name):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    # Tcl lists
    lines = ["# Generated by eco/eco1_saturation_flag/cone.py from %s; do not edit." % arguments.reference, ""]
    lines.append("set cone_new_registers {")
    for register in new_registers:
        cell, pins = reference[register]
        clock = pins["CLK"]
        lines.append("    {{%s} %s %s %s %s}" % (register, cell, net_reference(pins["D"]),
                                               net_reference(pins["QN"]), "{port %s}" % clock
                                               if clock in reference_ports else net_reference(clock)))
    lines.append("}")
    lines.append("set cone_changed_registers {")
    for register in changed:
        lines.append("    {{%s} %s}" % (register, net_reference(reference[register][1]["D"])))
    lines.append("}")
    lines.append("set cone_cells {")
    for name in sorted(cone_cells):
        cell, pins = reference[name]
        connections = " ".join("%s %s" % (pin, net_reference(net)) for pin, net in sorted(pins.items()))
        lines.append("    {%s %s {%s}}" % (cell_name(name), cell, connections))
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summary
    with open(arguments.report, "w") as handle:
        handle.write("reference  %s\nreleased   %s\n\n" % (arguments.reference, arguments.released))
        handle.write("%-48s %-8s %6s %9s\n" % ("register", "kind", "cells", "boundary"))
        for register, (cells, boundary) in sorted(cones.items()):
            kind = "new" if register in new_registers else "changed"
            handle.write("%-48s %-8s %6d %9d\n" % (register, kind, len(cells), len(boundary)))
        boundary_nets = set()
        for _, boundary in cones.values():
            boundary_nets.update(boundary)
        boundary_nets -= new_nets
        handle.write("\nnets inside the cones %d, nets where the cones meet the released logic %d\n"
                     % (len(new_nets), len(boundary_nets)))
        usage = collections.Counter(reference[name][0] for name in cone_cells)
        handle.write("\ncone cells %d (shared cells counted once), new registers %d, changed registers %d\n"
                     % (len(cone_cells), len(new_registers), len(changed)))
        for cell, count in sorted(usage.items()):
            handle.write("  %-28s %4d\n" % (cell, count))
    print("cone: %d new registers, %d changed, %d cells" % (len(new_registers), len(changed), len(cone_cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
