#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py
# Abstract of release 1.6 against release 1.5's boundary
# ============================================================================
# The two abstracts must hold the same header, size, pins and pin shapes;
# only the obstructions may differ. --break moves one pin in a copy of the
# new abstract, which the comparison must refuse.
import argparse
import re
import sys
from pathlib import Path

OBSTRUCTION = re.compile(r"^  OBS\n.*?^  END\n", re.M | re.S)


def boundary(text):
    return OBSTRUCTION.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("built")
    parser.add_argument("--break", dest="damage", action="store_true")
    options = parser.parse_args()

    old_text = Path(options.released).read_text()
    new_text = Path(options.built).read_text()
    if options.damage:
        new_text, count = re.subn(r"(PIN in_valid\n(?:.*\n)*?\s+RECT\s+)(\d+(?:\.\d+)?)",
                                  lambda match: match.group(1) + f"{float(match.group(2)) + 0.048:.3f}", new_text, count=1)
        if count != 1:
            sys.exit("abstract: no in_valid pin to move")
    for name, text in (("released", old_text), ("built", new_text)):
        if len(OBSTRUCTION.findall(text)) != 1 or "\nMACRO " not in text:
            sys.exit(f"abstract: the {name} abstract has no single macro with one obstruction block")

    old_lines = boundary(old_text).splitlines()
    new_lines = boundary(new_text).splitlines()
    differ = [(number, old, new) for number, (old, new) in enumerate(zip(old_lines, new_lines), 1) if old != new]
    if len(old_lines) != len(new_lines) or differ:
        for number, old, new in differ[:5]:
            print(f"abstract: line {number}: '{old.strip()}' became '{new.strip()}'")
        print(f"FAIL: the abstract's boundary differs from release 1.5's "
              f"({len(old_lines)} and {len(new_lines)} lines outside the obstructions)")
        sys.exit(1)
    old_obs = len(OBSTRUCTION.search(old_text).group(0).splitlines())
    new_obs = len(OBSTRUCTION.search(new_text).group(0).splitlines())
    print(f"PASS: outline and {old_text.count(chr(10) + '  PIN ')} pins equal to release 1.5's; "
          f"obstructions {old_obs} lines in release 1.5, {new_obs} in release 1.6")


if __name__ == "__main__":
    main()
