# ============================================================================
# area_table.py
# Area budget of a layout by kind, unit and zone
# ============================================================================
import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_estimator", "u_resampler", "u_crs_gen", "u_regs", "u_sequencer", "u_stream_in", "u_ring.",
         "u_canceller", "u_stream_out", "u_ring_bank", "u_tone_ant", "u_delay_profile"]

# Kinds by master or by the names that the flow gives its own cells, in
# the order they are tried. The rest is logic.
RULES = [("filler", "master", r"FILLER"), ("decap", "master", r"DECAP"), ("taps", "master", r"TAPCELL"),
         ("spares", "name", r"spare_"), ("ties", "master", r"TIE"),
         ("clock tree", "name", r"clkbuf_|clkload\d|sram_clock_(pin|tap|delay)_\d|axi_clock_delay_\d"),
         ("repair", "name", r"(rebuffer|split|wire|max_length|load_slew|input|output)\d"),
         ("hold", "name", r"hold\d"), ("scan", "name", r"scan_end_\d")]
KINDS = ["logic", "clock tree", "repair", "hold", "scan", "spares", "ties", "taps", "filler", "decap"]
FILL = ("filler", "decap")

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
                       r"(?: \+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+))? ;")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)


def fail(message):
    sys.exit(f"area_table: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = [(site, *map(int, numbers)) for site, *numbers in ROW.findall(text)]
    if not units or not die or not section or not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        fail(f"{path} lacks UNITS, DIEAREA or COMPONENTS, or holds a row not understood")

    components = []
    first = text.count("\n", 0, section.start(2)) + 1
    for number, line in enumerate(section.group(2).splitlines(), first):
        match = COMPONENT.fullmatch(line.strip())
        if not match and line.strip():
            fail(f"{path}:{number}: component not understood: {line.strip()[:100]}")
        components += [match.groups()] if match else []
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(components)} were read")

    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    nets = [[name for name in re.findall(r"\( (\S+) \S+ \)", re.split(r"\s\+\s", entry)[0]) if name != "PIN"]
            for entry in re.split(r"^\s*- ", nets.group(1) if nets else "", flags=re.M)[1:]
            if not re.search(r"\+ USE (POWER|GROUND)", entry)]
    return int(units.group(1)), tuple(map(int, die.groups())), rows, components, nets


def read_lefs(paths, units):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\s*\n(.*?)^END \2\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if not size:
                fail(f"{kind} {name} in {path} has no SIZE")
            width, height = (round(float(value) * units) for value in size.groups())
            masters[kind, name] = (width, height, re.search(r"^\s*CLASS BLOCK\b", body, re.M) is not None)
    return masters


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def kind_of(name, master):
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    for group, field, pattern in RULES:
        if re.match(pattern, stem if field == "master" else name):
            return group, stem if group in FILL + ("ties",) else re.sub(r"_?\d.*", "", name)
    return "logic", None


def area_of(box, other=None):
    other = other or box
    return (max(0, min(box[2], other[2]) - max(box[0], other[0]))
            * max(0, min(box[3], other[3]) - max(box[1], other[1])))


def table(title, header, lines, left=1):
    print(f"\n{title}\n" + "-" * 78)
    widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  ".join(value.ljust(width) if index < left else value.rjust(width)
                        for index, (value, width) in enumerate(zip(line, widths))).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Area budget of a layout")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--zones", help="name:x0:x1,... in um, tiling the core west to east")
    options = parser.parse_args()
    units, die, def_rows, components, nets = read_def(options.def_path)
    masters = read_lefs(options.lef, units)

    # Components
    cells, macros = [], []
    for name, master, x, y, orient, *halo in components:
        if ("MACRO", master) not in masters:
            fail(f"component {name}: master {master} is in no LEF")
        width, height, block = masters["MACRO", master]
        width, height = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        box = (int(x), int(y), int(x) + width, int(y) + height)
        if block:
            west, south, east, north = (int(value or 0) for value in halo)
            macros.append((name, master, box, (box[0] - west, box[1] - south, box[2] + east, box[3] + north)))
        else:
            cells.append((name, *kind_of(name, master), box))

    # Units by name, then by neighbours
    # Gates named by synthesis alone take the unit of most of their neighbours
    # on nets of at most 16 pins, over 12 rounds, as the unit picture does.
    labels = {cell[0]: unit for cell in cells for unit in UNITS if cell[0].startswith(unit)}
    named = set(labels)
    unlabelled = [cell[0] for cell in cells if cell[0] not in named and cell[1] not in FILL + ("taps",)]
    links = defaultdict(list)
    for pins in [pins for pins in nets if len(pins) <= 16]:
        for pin in pins:
            links[pin].append(pins)
    for _ in range(12):
        votes = {name: Counter(labels[other] for pins in links[name] for other in pins if other in labels)
                 for name in unlabelled}
        labels.update({name: count.most_common(1)[0][0] for name, count in votes.items() if count})
        unlabelled = [name for name in unlabelled if not votes[name]]

    # Rows, core and keep-outs
    # The DEF holds no core box, so the rows' extent stands for it. Keep-outs
    # are clipped to it, as those of SRAMs flush with its edges reach past it.
    rows = []
    for site, x, y, across, up, step_x, step_y in def_rows:
        if ("SITE", site) not in masters:
            fail(f"row site {site} is in no LEF")
        width, height, _ = masters["SITE", site]
        rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    keepouts = [(max(k[0], core[0]), max(k[1], core[1]), min(k[2], core[2]), min(k[3], core[3]))
                for *_, k in macros]
    if any(area_of(row, keepout) for row in rows for keepout in keepouts):
        fail("a row reaches into an SRAM keep-out")

    # Zones and bands
    # Bands break at every keep-out edge. A row or cell goes to the band that
    # holds its centre, and is split between the zones it spans.
    zones = [("core", core[0], core[2])]
    try:
        zones = [(name, round(float(x0) * units), round(float(x1) * units))
                 for name, x0, x1 in (part.split(":") for part in options.zones.split(","))] if options.zones else zones
    except ValueError:
        fail(f"zones not understood: {options.zones}")
    band_edges = sorted({core[1], core[3]} | {y for k in keepouts for y in (k[1], k[3]) if core[1] < y < core[3]})
    tallies = {kind: defaultdict(int) for kind in ("rows", "cells", "fill")}
    for box, kind in [(row, "rows") for row in rows] + [(c[3], "fill" if c[1] in FILL else "cells") for c in cells]:
        band = min(bisect.bisect_right(band_edges, (box[1] + box[3]) / 2), len(band_edges) - 1) - 1
        for zone, x0, x1 in zones:
            tallies[kind][zone, band] += area_of(box, (x0, box[1], x1, box[3]))

    kinds = defaultdict(lambda: [0, 0])
    for name, group, detail, box in cells:
        detail = labels.get(name, "unassigned") if group == "logic" else detail
        kinds[group, detail][0] += 1
        kinds[group, detail][1] += area_of(box)
    core_area, row_area, sram_area = area_of(core), sum(map(area_of, rows)), sum(area_of(m[2]) for m in macros)
    fill_count, fill_area = (sum(kinds[key][index] for key in kinds if key[0] in FILL) for index in (0, 1))
    cell_area = sum(value[1] for value in kinds.values()) - fill_area
    if [sum(tallies[kind].values()) for kind in tallies] != [row_area, cell_area, fill_area]:
        fail("the zones do not tile the core, so their figures do not add up")

    # Outline and SRAMs
    # Keep-outs overlap in pairs at most, so the pairs' overlaps give the union.
    um = lambda value: f"{value / units:.3f}"
    um2 = lambda value: f"{value / units / units:.1f}"
    percent = lambda part, whole: f"{100 * part / max(whole, 1):.2f}"
    keepout_area = sum(map(area_of, keepouts)) - sum(
        area_of(a, b) for index, a in enumerate(keepouts) for b in keepouts[index + 1:])
    print(f"Area budget of {options.def_path}")
    table("Outline and SRAMs", ["item", "x0 um", "y0 um", "x1 um", "y1 um", "um2"],
          [[label, *map(um, box), um2(area_of(box))] for label, box in (("die", die), ("core", core))]
          + [[f"{name} {master}", *map(um, box), um2(area_of(box))] for name, master, box, _ in sorted(macros)]
          + [[label, "", "", "", "", um2(value)] for label, value in (
              ("SRAMs", sram_area), ("SRAMs with keep-outs, within the core", keepout_area), ("rows", row_area))])

    # Cells by kind
    lines = []
    for group in KINDS:
        details = sorted(key[1] for key in kinds if key[0] == group)
        lines += [[group, detail, *kinds[group, detail]] for detail in details]
        if len(details) > 1:
            lines.append([group, "all", *(sum(kinds[group, d][index] for d in details) for index in (0, 1))])
    lines += [["cells", "without fill", len(cells) - fill_count, cell_area], ["fill", "all", fill_count, fill_area]]
    table("Standard cells by kind", ["kind", "detail", "cells", "um2", "% core"],
          [[group, detail, str(count), um2(area), percent(area, core_area)] for group, detail, count, area in lines],
          left=2)
    origin = Counter("by name" if cell[0] in named else "by neighbours" if cell[0] in labels else "unassigned"
                     for cell in cells if cell[1] == "logic")
    print("Logic cells: " + ", ".join(f"{origin[key]} {key}" for key in ("by name", "by neighbours", "unassigned"))
          + f". Components: {len(cells) + len(macros)} counted, {len(components)} declared.")

    table("Utilization", ["measure", "%"], [
        ["cells without fill and SRAMs over the core", percent(cell_area + sram_area, core_area)],
        ["cells without fill over the rows", percent(cell_area, row_area)],
        ["cells and fill over the rows", percent(cell_area + fill_area, row_area)]])

    # Zone table
    def figures(label, select):
        rows_area, cells_area, fills_area = (sum(value for key, value in tallies[kind].items() if select(key))
                                             for kind in ("rows", "cells", "fill"))
        return [label, um2(rows_area), um2(cells_area), um2(fills_area), um2(rows_area - cells_area),
                percent(cells_area, rows_area)]

    bands = [f"{um(y0)}-{um(y1)}" for y0, y1 in zip(band_edges, band_edges[1:])]
    table("Zones, and by band their empty area (rows that no cell but fill takes) in um2",
          ["zone", "rows um2", "cells um2", "fill um2", "empty um2", "density %", *bands],
          [figures(zone, lambda key: zone in (key[0], "all"))
           + [figures("", lambda key: key[1] == band and zone in (key[0], "all"))[4] for band in range(len(bands))]
           for zone in [zone[0] for zone in zones] + ["all"]])


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
