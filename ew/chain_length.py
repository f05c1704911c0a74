# ============================================================================
# chain_length.py
# Scan chain lengths and their wire by Manhattan distance
# ============================================================================
"""Usage: chain_length.py DEF CHAINS_TSV

For each chain of CHAINS_TSV (as the scan stitch stage writes it), gives
its flip-flops and the Manhattan distance from scan_in through every
flip-flop to its end cell and scan_out, between cell origins and pin
centres. The figure stands for the chain's own wire; where a flip-flop's
output also drives logic, the routed net is longer.
"""

import csv
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    pins = {}
    for name, x, y in re.findall(r"^\s+- (scan_(?:in|out)\[\d+\]) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 text, re.M | re.S):
        pins[name] = (int(x) / units, int(y) / units)

    chains = defaultdict(list)
    with open(sys.argv[2]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains[int(row["chain"])].append((int(row["position"]), row["instance"].replace("\\", "")))
    if not chains:
        sys.exit(f"chain_length: no chains in {sys.argv[2]}")

    total = 0.0
    print(f"{'chain':>5} {'flops':>6} {'wire um':>9} {'port wire um':>13}")
    for chain in sorted(chains):
        names = [name for _, name in sorted(chains[chain])]
        missing = [name for name in names if name not in places]
        if missing or f"scan_in[{chain}]" not in pins or f"scan_out[{chain}]" not in pins:
            sys.exit(f"chain_length: chain {chain} has unplaced members, such as {missing[:2]}")
        points = [pins[f"scan_in[{chain}]"]] + [places[name] for name in names]
        points += [places[f"scan_end_{chain}"], pins[f"scan_out[{chain}]"]]
        steps = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        ports = steps[0] + steps[-1]
        total += sum(steps)
        print(f"{chain:>5} {len(names):>6} {sum(steps):>9.0f} {ports:>13.0f}")
    print(f"{'all':>5} {sum(len(members) for members in chains.values()):>6} {total:>9.0f}")


if __name__ == "__main__":
    main()
