# ============================================================================
# move_pin.py
# A DEF copy with one pin moved to another edge
# ============================================================================
"""Usage: move_pin.py DEF PIN west|east|north|south > COPY

Writes the DEF with PIN placed at the middle of the named edge, as a bad
input that the floorplan check must refuse.
"""

import re
import sys


def main():
    path, name, edge = sys.argv[1:4]
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"move_pin: no DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    place = {"west": (x0, (y0 + y1) // 2), "east": (x1, (y0 + y1) // 2),
             "north": ((x0 + x1) // 2, y1), "south": ((x0 + x1) // 2, y0)}[edge]
    pattern = re.compile(r"(^\s+- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) \w+)",
                         re.M | re.S)
    copy, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]} {place[1]}{match.group(2)}", text, count=1)
    if count != 1:
        sys.exit(f"move_pin: no placed pin {name} in {path}")
    sys.stdout.write(copy)


if __name__ == "__main__":
    main()
