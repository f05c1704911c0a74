#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Grade abstract against release 1.0's, obstructions aside
# ============================================================================
"""Both grades must fit one slot, so the grade's LEF may differ from release
1.0's only inside the macro's OBS block. Comment lines are skipped. The
report lists the obstruction layers of each and every other line that
differs. Exit 1 when anything outside OBS differs, 2 when a file can't be
read. --move-pin shifts one pin of the grade's copy by 2 um first, to show
that the comparison fails."""

import argparse
import difflib
import re
import sys


def read_lef(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.lstrip().startswith("#")]
    start = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(start) != 1:
        raise ValueError("%s: %d OBS blocks, expected 1" % (path, len(start)))
    end = start[0] + 1
    while end < len(lines) and lines[end].strip() != "END":
        end += 1
    if end == len(lines):
        raise ValueError("%s: OBS block without END" % path)
    outside = lines[:start[0]] + lines[end + 1:]
    obstruction = lines[start[0] + 1:end]
    return outside, obstruction


def layers(obstruction):
    found = []
    for line in obstruction:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match and match.group(1) not in found:
            found.append(match.group(1))
    return found


def move_pin(lines, pin):
    moved = []
    inside = False
    count = 0
    for line in lines:
        if line.strip() == "PIN %s" % pin:
            inside = True
        elif line.strip() == "END %s" % pin:
            inside = False
        match = re.match(r"(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)", line)
        if inside and match:
            parts = list(match.groups())
            for index in (1, 5):
                parts[index] = "%g" % (float(parts[index]) + 2.0)
            line = "".join(parts)
            count += 1
        moved.append(line)
    if not count:
        raise ValueError("pin %s has no shape to move" % pin)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--move-pin")
    options = parser.parse_args()

    try:
        released, released_obstruction = read_lef(options.released)
        grade, grade_obstruction = read_lef(options.grade)
        if options.move_pin:
            grade = move_pin(grade, options.move_pin)
    except (OSError, ValueError) as error:
        print("compare_lef: %s" % error)
        return 2

    difference = list(difflib.unified_diff(released, grade, "released", "grade", lineterm="", n=1))
    with open(options.report, "w") as handle:
        handle.write("released obstruction layers: %s\n" % " ".join(layers(released_obstruction)))
        handle.write("grade obstruction layers:    %s\n" % " ".join(layers(grade_obstruction)))
        handle.write("obstruction lines: %d released, %d grade, %s\n" % (
            len(released_obstruction), len(grade_obstruction),
            "equal" if released_obstruction == grade_obstruction else "different"))
        handle.write("lines outside OBS: %d released, %d grade, %d differing lines\n" % (
            len(released), len(grade), len(difference)))
        for line in difference:
            handle.write(line + "\n")

    added = [name for name in layers(grade_obstruction) if name not in layers(released_obstruction)]
    dropped = [name for name in layers(released_obstruction) if name not in layers(grade_obstruction)]
    print("lef: obstruction layers added %s, dropped %s" % (" ".join(added) or "none", " ".join(dropped) or "none"))
    if difference:
        print("FAIL lef: %d lines outside OBS differ from release 1.0 (%s)" % (len(difference), options.report))
        return 1
    print("PASS lef: pins, size and everything outside OBS equal to release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
