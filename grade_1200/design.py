#!/usr/bin/env python3
# ============================================================================
# design.py
# Design description of the 1,200 MHz grade
# ============================================================================
"""Writes the grade's design.json from release 1.1's patched copy: the same
sources, testbench and cases, with the grade's clock periods and
constraints."""

import argparse
import json
import sys

PERIODS_NS = {"core_clk": 0.833, "axi_clk": 1.666}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)

    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(PERIODS_NS):
        sys.exit("design.py: clocks %s, expected %s" % (ports, sorted(PERIODS_NS)))
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    design["flow"]["sdc"] = [options.sdc]

    with open(options.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
