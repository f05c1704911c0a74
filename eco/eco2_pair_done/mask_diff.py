#!/usr/bin/env python3
# ============================================================================
# mask_diff.py
# Layer-by-layer mask comparison of two GDS files
# ============================================================================
"""Usage: mask_diff.py BASE ECO --top NAME --allowed NAME... --layer-map FILE...
                   --report RPT [--black-box REGEXP] [--inject LAYER]"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

UNCOMPARED_SHAPES = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
ARRAY = re.compile(r"\[[^*\]]*\*(\d+);[^*\]]*\*(\d+)\]$")
INJECTED_SIZE = 1.0


class MaskError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
# A .lyp names its entries "19 / 251 M1 pin". The drawing purpose keeps the
# bare name (M1), the others get a suffix (M1.pin). A .lyt adds the names of
# its LEF/DEF layer map for the pairs that are still unnamed (235/0 DIEAREA).

def layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MaskError(f"no layer map {path}")
        with open(path) as stream:
            text = stream.read()
        if path.endswith(".lyp"):
            for entry in ElementTree.fromstring(text).iter("properties"):
                source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
                words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
                if not source or not words:
                    continue
                purpose = " ".join(words[1:]).lower()
                name = words[0] if purpose in ("", "drawing") else f"{words[0]}.{purpose}"
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        else:
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError("the layer maps name no layer")
    return names


# An allowed name covers the layer's own purposes too: M4 allows M4.pin.
def is_allowed(name, allowed):
    if name is None:
        return False
    lower = name.lower()
    return lower in allowed or lower.split(".")[0] in allowed


def resolve_layer(text, names):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if match:
        return int(match.group(1)), int(match.group(2))
    found = [pair for pair, name in names.items() if name.lower() == text.lower()]
    if len(found) != 1:
        raise MaskError(f"layer {text} is not named exactly once in the layer maps")
    return found[0]


def label(pair, names):
    return names.get(pair, "unnamed"), f"{pair[0]}/{pair[1]}"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, top


class Side:
    """One file's hierarchy below the top: instance keys and placement counts."""

    def __init__(self, path, top_name, black_box):
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise MaskError(f"{path} has a layer without a GDS number ({info})")
            self.layers[(info.layer, info.datatype)] = index

        called = set(self.top.called_cells()) | {self.top.cell_index()}
        self.outside = len(self.names) - len(called)
        self.cells = {}
        self.black_boxes = []
        self.instances = {}
        self.placements = collections.Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            if index not in called:
                continue
            cell = self.layout.cell(index)
            if cell.is_ghost_cell():
                if not black_box.fullmatch(cell.name):
                    raise MaskError(f"{path} places cell {cell.name}, which it does not define")
                self.black_boxes.append(cell.name)
            self.cells[cell.name] = cell
            keys = collections.Counter()
            for text, count in collections.Counter(inst.cell_inst.to_s() for inst in cell.each_inst()).items():
                child, placement = text.split(" ", 1)
                child = self.names[int(child[1:])]
                keys[(child, placement)] = count
                array = ARRAY.search(placement)
                size = int(array.group(1)) * int(array.group(2)) if array else 1
                self.placements[child] += self.placements[cell.name] * count * size
            self.instances[cell.name] = keys

    def shapes(self, cell_name, pair):
        index = self.layers.get(pair)
        return None if index is None else self.cells[cell_name].shapes(index)

    def flat_count(self, pair):
        index = self.layers.get(pair)
        if index is None:
            return 0
        return sum(cell.shapes(index).size() * self.placements[name] for name, cell in self.cells.items())

    def check_shape_kinds(self):
        for name, cell in self.cells.items():
            for pair, index in self.layers.items():
                for _ in cell.shapes(index).each(UNCOMPARED_SHAPES):
                    raise MaskError(f"{self.path}: cell {name} holds shapes on {pair[0]}/{pair[1]} "
                                    "that are neither polygons nor texts")

    # Copies of the instances of one cell that the other file does not
    # have, in a cell of their own that is read flat.
    def holder(self, cell_name, wanted):
        remaining = collections.Counter(wanted)
        holder = self.layout.create_cell(f"mask_diff_holder_{cell_name}")
        for inst in self.cells[cell_name].each_inst():
            child, placement = inst.cell_inst.to_s().split(" ", 1)
            key = (self.names[int(child[1:])], placement)
            if remaining[key] > 0:
                remaining[key] -= 1
                holder.insert(inst.cell_inst)
        return holder


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def texts_of_shapes(shapes):
    if shapes is None:
        return collections.Counter()
    return collections.Counter(shape.text.to_s() for shape in shapes.each(db.Shapes.STexts))


def texts_of_cell(cell, index):
    if index is None:
        return collections.Counter()
    found = collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        found[iterator.shape().text.transformed(iterator.trans()).to_s()] += 1
        iterator.next()
    return found


def region_of_shapes(shapes):
    return db.Region() if shapes is None else db.Region(shapes)


# The region is filled flat. One built on the iterator itself counts the
# shapes of every placement of a child cell in the whole layout.
def region_of_cell(cell, index):
    region = db.Region()
    if index is not None:
        region.insert(cell.begin_shapes_rec(index))
    return region


def difference(base_region, eco_region, base_texts, eco_texts):
    xor = base_region ^ eco_region
    changed_texts = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    return xor.area(), xor.count() + changed_texts


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base, eco, pairs):
    area = collections.Counter()
    pieces = collections.Counter()
    notes = []
    moved_black_boxes = set()

    # Own shapes of the cells in both files
    common = sorted(set(base.cells) & set(eco.cells))
    for name in common:
        weight = max(base.placements[name], eco.placements[name])
        for pair in pairs:
            base_shapes, eco_shapes = base.shapes(name, pair), eco.shapes(name, pair)
            if (base_shapes is None or base_shapes.is_empty()) and (eco_shapes is None or eco_shapes.is_empty()):
                continue
            cell_area, cell_pieces = difference(region_of_shapes(base_shapes), region_of_shapes(eco_shapes),
                                                texts_of_shapes(base_shapes), texts_of_shapes(eco_shapes))
            if cell_pieces:
                area[pair] += cell_area * weight
                pieces[pair] += cell_pieces * weight
                notes.append(f"cell {name}: own shapes differ on {pair[0]}/{pair[1]}")

    # Instances that only one file has, read flat from the cell that holds them
    for name in common:
        only_base = base.instances[name] - eco.instances[name]
        only_eco = eco.instances[name] - base.instances[name]
        if not only_base and not only_eco:
            continue
        notes.append(f"cell {name}: {sum(only_base.values())} instances only in the base, "
                     f"{sum(only_eco.values())} only in the ECO")

        # A black box has no shapes to compare, so any change to where it
        # is placed is refused on its own.
        for child, _ in list(only_base) + list(only_eco):
            if child in base.black_boxes or child in eco.black_boxes:
                moved_black_boxes.add(child)
        weight = max(base.placements[name], eco.placements[name])
        base_holder = base.holder(name, only_base)
        eco_holder = eco.holder(name, only_eco)
        for pair in pairs:
            base_index, eco_index = base.layers.get(pair), eco.layers.get(pair)
            cell_area, cell_pieces = difference(
                region_of_cell(base_holder, base_index), region_of_cell(eco_holder, eco_index),
                texts_of_cell(base_holder, base_index), texts_of_cell(eco_holder, eco_index))
            area[pair] += cell_area * weight
            pieces[pair] += cell_pieces * weight
    return area, pieces, notes, sorted(moved_black_boxes)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(arguments, names, allowed):
    started = time.time()
    black_box = re.compile(arguments.black_box)
    base = Side(arguments.base, arguments.top, black_box)
    eco = Side(arguments.eco, arguments.top, black_box)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.layout.dbu} and {eco.layout.dbu} um")
    base.check_shape_kinds()
    eco.check_shape_kinds()
    read_time = time.time() - started

    pairs = sorted(set(base.layers) | set(eco.layers))
    area, pieces, notes, moved_black_boxes = compare(base, eco, pairs)
    square_um = base.layout.dbu ** 2

    lines = [
        f"base    {arguments.base}",
        f"eco     {arguments.eco}",
        f"top     {arguments.top}",
        f"allowed {' '.join(arguments.allowed) or '(none)'}",
        f"cells below the top: {len(base.cells)} in the base, {len(eco.cells)} in the ECO; "
        f"cells outside it (not compared): {base.outside} and {eco.outside}",
    ]
    for name in sorted(set(base.black_boxes) | set(eco.black_boxes)):
        where = "neither file" if name in base.black_boxes and name in eco.black_boxes else "one file"
        lines.append(f"black box {name}: defined in {where}, placements {base.placements[name]} "
                     f"in the base and {eco.placements[name]} in the ECO")
    lines += [
        "",
        f"{'layer':<14} {'gds':<8} {'base shapes':>12} {'eco shapes':>12} {'differs':>8} "
        f"{'xor um2':>14} {'pieces':>8}  allowed",
    ]
    differing, refused = [], [f"black box {name} placement" for name in moved_black_boxes]
    for pair in pairs:
        name, number = label(pair, names)
        differs = pieces[pair] > 0
        permitted = is_allowed(names.get(pair), allowed)
        if differs:
            differing.append(f"{name} {number}")
            if not permitted:
                refused.append(f"{name} {number}")
        lines.append(f"{name:<14} {number:<8} {base.flat_count(pair):>12} {eco.flat_count(pair):>12} "
                     f"{'yes' if differs else 'no':>8} {area[pair] * square_um:>14.6f} {pieces[pair]:>8}  "
                     f"{'yes' if permitted else 'no'}")
    lines.append("")
    lines.extend(notes or ["no cell and no instance differs"])
    lines.append("")
    if refused:
        lines.append(f"verdict: refused, changes that are not allowed: {', '.join(refused)}")
    elif differing:
        lines.append(f"verdict: accepted, every differing layer is allowed: {', '.join(differing)}")
    else:
        lines.append("verdict: accepted, no layer differs")
    write_report(arguments.report, lines)

    print(f"mask_diff: read and hierarchy {read_time:.1f} s, shapes {time.time() - started - read_time:.1f} s")
    print(f"mask_diff: {lines[-1]}")
    return differing, refused


# ----------------------------------------------------------------------------
# Added shape
# ----------------------------------------------------------------------------
# The box is placed where the flat layout has nothing on its layer, so that
# it changes the mask and is not hidden under an existing shape.

def inject(eco_path, top_name, pair, copy_path):
    layout, top = read_layout(eco_path, top_name)
    index = layout.layer(pair[0], pair[1])
    side = int(round(INJECTED_SIZE / layout.dbu))
    bounds = top.bbox()
    for row in range(1, 20):
        for column in range(1, 20):
            x = bounds.left + bounds.width() * column // 20
            y = bounds.bottom + bounds.height() * row // 20
            box = db.Box(x, y, x + side, y + side)
            if top.begin_shapes_rec_touching(index, box).at_end():
                top.shapes(index).insert(box)
                layout.write(copy_path)
                return box.to_dtype(layout.dbu)
    raise MaskError(f"no free spot on {pair[0]}/{pair[1]} for the added shape")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer mask comparison of two GDS files")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="*", default=[])
    parser.add_argument("--layer-map", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--black-box", default="(?!)", metavar="REGEXP",
                        help="cells that may be placed without being defined")
    parser.add_argument("--inject", metavar="LAYER",
                        help="compare a copy of the ECO with one box added on LAYER, written beside the report")
    arguments = parser.parse_args()

    # A report left from an earlier run must not stand for this one.
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)

    try:
        names = layer_names(arguments.layer_map)
        known = {name.lower() for name in names.values()} | {name.lower().split(".")[0] for name in names.values()}
        unknown = [name for name in arguments.allowed if name.lower() not in known]
        if unknown:
            raise MaskError(f"allowed layers unknown to the layer maps: {' '.join(unknown)}")
        allowed = {name.lower() for name in arguments.allowed}

        if arguments.inject is None:
            _, refused = run(arguments, names, allowed)
            return 1 if refused else 0

        pair = resolve_layer(arguments.inject, names)
        name, number = label(pair, names)
        stem = os.path.splitext(os.path.basename(arguments.eco))[0]
        copy_path = os.path.join(os.path.dirname(os.path.abspath(arguments.report)),
                                 f"{stem}_added_{pair[0]}_{pair[1]}.gds")
        box = inject(arguments.eco, arguments.top, pair, copy_path)
        print(f"mask_diff: added a box at {box} on {name} {number} in {copy_path}")
        arguments.eco = copy_path
        differing, refused = run(arguments, names, allowed)
        entry = f"{name} {number}"
        if is_allowed(names.get(pair), allowed):
            if entry in differing and not refused:
                print(f"mask_diff: added shape on allowed layer {entry} was found and accepted")
                return 0
            print(f"mask_diff: FAIL, added shape on allowed layer {entry} was not accepted as a change on it")
            return 1
        if entry in refused:
            print(f"mask_diff: added shape on layer {entry}, which is not allowed, was refused")
            return 0
        print(f"mask_diff: FAIL, added shape on layer {entry}, which is not allowed, was not refused")
        return 1

    except Exception as error:
        message = str(error).strip() or type(error).__name__
        print(f"mask_diff: error: {message}", file=sys.stderr)
        write_report(arguments.report, [f"verdict: error, {message}"])
        return 1


if __name__ == "__main__":
    sys.exit(main())
