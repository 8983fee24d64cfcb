# GDS merge
# klayout -b -r scripts/merge_gds.py -rd routed=DEF -rd out=GDS -rd layer_map=MAP -rd lefs=L1,L2 -rd layouts=G1,G2

import sys

import pya

lef_files = [path for path in lefs.split(",") if path]
gds_files = [path for path in layouts.split(",") if path]

# Read the routed DEF with empty cells in place of the cells and SRAMs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = True
config.produce_labels = True
config.produce_pins = True
layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.top_cell()
print(f"merge_gds: read {routed}, top cell {top_cell.name}, {layout.cells()} cells")

# Fill the empty cells from the kit's layouts
for path in gds_files:
    layout.read(path)
    print(f"merge_gds: merged {path}")

# Stop on any cell that is still without a layout
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"merge_gds: FAIL, {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Drop cells that no instance uses, then write
top_count = len(layout.top_cells())
if top_count != 1:
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top_cell.cell_index():
            cell.prune_cell()
layout.write(out)
print(f"merge_gds: wrote {out}, {layout.cells()} cells")
