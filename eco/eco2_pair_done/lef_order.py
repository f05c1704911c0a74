#!/usr/bin/env python3
# ============================================================================
# lef_order.py
# Abstract's pins put in the released abstract's order
# ============================================================================
# The ECO's database is read from a DEF, which lists the supply pins first,
# so its abstract holds the same pins as release 1.3's in another order.
import re
import sys
from pathlib import Path

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def main():
    built, released, output = sys.argv[1:4]
    text = Path(built).read_text()
    order = [match.group(1) for match in PIN.finditer(Path(released).read_text())]
    blocks = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if sorted(order) != sorted(blocks):
        sys.exit("lef_order: the abstract's pins differ from the released ones")
    first = PIN.search(text)
    rest = PIN.sub("", text)
    body = "".join(blocks[name] for name in order)
    Path(output).write_text(rest[:first.start()] + body + rest[first.start():])


if __name__ == "__main__":
    main()
