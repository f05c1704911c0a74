# ============================================================================
# merge_gds.py
# GDS of the final DEF with the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r scripts/merge_gds.py -rd design_def=F -rd out_gds=F
#         -rd tech=LYT -rd lefs="A B" -rd cells="A B" -rd kit_cells=REGEXP
#         -rd empty=REGEXP -rd top=NAME

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the technology's layer map
# ----------------------------------------------------------------------------
# The .lyt names its LEFs relative to the DEF's folder. They are given here
# by absolute path, since a missing LEF only warns and drops every via.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no top cell {top} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF placed is replaced by its layout from the kit.
replaced = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top_cell.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Cells of the kit must have found their layout. The SRAMs have none and
# stay empty.
allowed_empty = re.compile(empty)
kit_cell = re.compile(kit_cells)
missing = []
for cell in layout.each_cell():
    if allowed_empty.match(cell.name):
        cell.clear()
    elif kit_cell.match(cell.name) and cell.name not in replaced:
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# A DEF read without its LEFs loses the signal vias: count the cuts.
cut_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0)}
for name, (layer, datatype) in cut_layers.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else sum(1 for _ in top_cell.begin_shapes_rec(index))
    print(f"merge_gds: {name} shapes {count}")
    if count == 0:
        sys.exit(f"merge_gds: no {name} vias, the LEFs were not read")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

layout.write(out_gds)
print(f"merge_gds: wrote {out_gds} with {len(replaced)} cell layouts")
