#!/usr/bin/env python3
# ============================================================================
# break_netlist.py
# Netlist copies with a broken scan chain
# ============================================================================
import re
import sys

USAGE = """usage: break_netlist.py NETLIST OUTPUT swap A B
       break_netlist.py NETLIST OUTPUT cut CHAINS_TSV CHAIN POSITION
       break_netlist.py NETLIST OUTPUT invert CHAIN"""


def swap_inputs(text, first, second):
    pattern = re.compile(r"\(scan_in\[(%d|%d)\]\)" % (first, second))
    counts = {first: 0, second: 0}

    def exchange(match):
        index = int(match.group(1))
        counts[index] += 1
        return "(scan_in[%d])" % (second if index == first else first)

    text = pattern.sub(exchange, text)
    for index, count in counts.items():
        if count == 0:
            sys.exit("break_netlist: scan_in[%d] drives nothing" % index)
    return text, "scan_in[%d] and scan_in[%d] exchanged" % (first, second)


def cut_chain(text, chains, chain, position):
    name = None
    with open(chains) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[2]) == position:
                name = fields[3].replace("\\", "")
                break
    if name is None:
        sys.exit("break_netlist: no flop at chain %d position %d" % (chain, position))

    # Names with brackets or dots are escaped and end in a space.
    declared = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
    start = re.search(r"^\s*\S+\s+" + declared + r"\s*\(", text, re.MULTILINE)
    if start is None:
        sys.exit("break_netlist: %s not in the netlist" % name)
    end = text.index(");", start.end())
    cell = text[start.start():end]
    tied, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if count != 1:
        sys.exit("break_netlist: %s has no SI pin" % name)
    return text[:start.start()] + tied + text[end:], "SI of %s (chain %d, position %d) tied to 0" % (name, chain, position)


def invert_end(text, chain):
    pattern = re.compile(r"^(\s*)(INV|BUF)(x\d+_ASAP7_75t_\w+)(\s+scan_end_%d\s*\()" % chain, re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        sys.exit("break_netlist: no end cell scan_end_%d" % chain)
    other = "BUF" if match.group(2) == "INV" else "INV"
    text = text[:match.start()] + match.group(1) + other + match.group(3) + match.group(4) + text[match.end():]
    return text, "scan_end_%d turned from %s into %s" % (chain, match.group(2), other)


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    netlist, output, mode = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()
    if mode == "swap" and len(sys.argv) == 6:
        text, change = swap_inputs(text, int(sys.argv[4]), int(sys.argv[5]))
    elif mode == "cut" and len(sys.argv) == 7:
        text, change = cut_chain(text, sys.argv[4], int(sys.argv[5]), int(sys.argv[6]))
    elif mode == "invert" and len(sys.argv) == 5:
        text, change = invert_end(text, int(sys.argv[4]))
    else:
        sys.exit(USAGE)
    with open(output, "w") as handle:
        handle.write(text)
    print("break_netlist: " + change)


if __name__ == "__main__":
    main()
