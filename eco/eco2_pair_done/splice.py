#!/usr/bin/env python3
# ============================================================================
# splice.py
# Patched nets' wiring put into the base's DEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def sections(text):
    """Header, NETS entries by name in order, trailer."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("END NETS")
    body = text[start.end():end]
    entries = {}
    order = []
    position = 0
    for match in ENTRY.finditer(body):
        if match.start() != position:
            raise SystemExit(f"splice: unread text in NETS before {match.group(1)}")
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
        position = match.end()
    if position != len(body):
        raise SystemExit("splice: unread text at the end of NETS")
    return text[:start.start()], entries, order, text[end:]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def merge(entry, branch, borrowed):
    """The net's own entry with the branch's other pins and its wires."""
    lines = entry.rstrip("\n").split("\n")
    added = lines[1:] if len(lines) > 1 else []
    branch_lines = branch.rstrip("\n").split("\n")
    pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", branch_lines[0]) if pin != borrowed]
    if len(pins) == len(re.findall(r"\( \S+ \S+ \)", branch_lines[0])):
        raise SystemExit(f"splice: the branch does not hold {borrowed}")
    head = lines[0].replace(" + USE", " " + " ".join(pins) + " + USE", 1)
    wires = [line for line in added]
    if not wires or not wires[-1].endswith(" ;"):
        raise SystemExit("splice: a branched net has no wires in the base")
    wires[-1] = wires[-1][:-2]
    extra = branch_lines[1:]
    extra[0] = extra[0].replace("+ ROUTED ", "NEW ", 1)
    return "\n".join([head] + wires + extra) + "\n"


def block(text, name):
    match = re.search(rf"^{name} .*?^END {name}$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"splice: no {name} section")
    return match.group(0)


def drop_fill(source, target):
    """A copy of a DEF without fill and decap cells."""
    text = Path(source).read_text()
    section = block(text, "COMPONENTS")
    kept = [line for line in section.split("\n")[1:-1]
            if not re.match(r"^\s*- \S+ (FILLER|DECAP)\w* ", line)]
    body = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS"
    Path(target).write_text(text.replace(section, body))
    print(f"splice: {target} without fill, {len(kept)} components")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--drop-fill":
        drop_fill(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="file with one patched net a line")
    parser.add_argument("--branches", required=True, help="branch net, net, borrowed instance and pin a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = Path(arguments.base).read_text()
    routed = Path(arguments.routed).read_text()
    changed = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]
    escaped = {escape(name): name for name in changed}

    for name in ("COMPONENTS", "PINS", "DIEAREA", "ROW"):
        if name in ("DIEAREA", "ROW"):
            left = re.findall(rf"^{name} .*$", base, re.M)
            right = re.findall(rf"^{name} .*$", routed, re.M)
        else:
            # Held port nets are special in the routing session.
            left = block(base, name).replace(" + SPECIAL + ", " + ")
            right = block(routed, name).replace(" + SPECIAL + ", " + ")
        if left != right:
            raise SystemExit(f"splice: {name} differs between the base and the routed DEF")

    header, base_entries, order, trailer = sections(base)
    _, routed_entries, routed_order, _ = sections(routed)

    # A branched net keeps its entry and gains its branch's loads and wires.
    new_wires = {}
    branches = {}
    for line in Path(arguments.branches).read_text().splitlines():
        if line.strip():
            branch, net, instance, pin = line.split("\t")
            branches[escape(net)] = (escape(branch), f"( {escape(instance)} {pin} )")
    for net, (branch, borrowed) in branches.items():
        if net not in escaped or branch not in routed_entries or "+ ROUTED" not in routed_entries[branch]:
            raise SystemExit(f"splice: branch {branch} of {net} is not routed")
        branch_entry = routed_entries.pop(branch)
        routed_entries[net] = merge(base_entries[net], branch_entry, borrowed)
        routed_order.remove(branch)
        new_wires[net] = branch_entry

    lines = []
    missing = [name for name in escaped if name not in routed_entries]
    if missing:
        raise SystemExit(f"splice: not in the routed DEF: {' '.join(missing)}")
    for name in escaped:
        if "+ ROUTED" not in routed_entries[name]:
            raise SystemExit(f"splice: {name} has no wires in the routed DEF")
    # Port nets keep their regular wires in the routing session; they must
    # come out as they went in.
    for name, entry in routed_entries.items():
        if name not in escaped and "+ ROUTED" in entry and entry != base_entries.get(name):
            raise SystemExit(f"splice: {name} was routed again but is not patched")

    output = []
    kept = 0
    for name in order:
        if name in escaped:
            output.append(routed_entries[name])
            lines.append(f"{'branched' if name in branches else 'rerouted'} {escaped[name]}")
        else:
            output.append(base_entries[name])
            kept += 1
    added = [name for name in routed_order if name in escaped and name not in base_entries]
    for name in added:
        output.append(routed_entries[name])
        lines.append(f"added {escaped[name]}")
    count = len(order) + len(added)
    text = f"{header}NETS {count} ;\n{''.join(output)}{trailer}"
    Path(arguments.output).write_text(text)

    layers = {}
    for name in escaped:
        wiring = new_wires.get(name, routed_entries[name])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", wiring):
            layers[layer] = layers.get(layer, 0) + 1
        for via in re.findall(r"\bVIA(\d)\d", wiring):
            layers[f"V{via}"] = layers.get(f"V{via}", 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by eco/eco2_pair_done/splice.py\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"nets kept {kept}\n")
        handle.write(f"nets rerouted {len(changed) - len(added) - len(branches)}\n")
        handle.write(f"nets branched {len(branches)}\n")
        handle.write(f"nets added {len(added)}\n")
        handle.write("layers of the patched wiring " +
                     " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers)) + "\n")
    print(f"splice: {kept} nets kept, {len(changed) - len(added) - len(branches)} rerouted, "
          f"{len(branches)} branched, {len(added)} added; "
          f"layers {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
