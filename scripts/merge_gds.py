import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", dest="map_file", required=True, help="the kit's layer map for LEF and DEF")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# Macros and cells come in as empty placeholders, so that only their own
# layouts fill them. LEF paths are made absolute, because the reader takes a
# relative path from the DEF's folder and, where no file is found there,
# goes on without it: the vias are lost and flipped cells land one row off.
lef_files = [os.path.abspath(path) for path in args.lef]
for path in lef_files + [os.path.abspath(path) for path in args.gds] + [args.def_file, args.map_file]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: no file {path}")
lefdef = db.LEFDEFReaderConfiguration()
lefdef.map_file = args.map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.dbu = 0.001

options = db.LoadLayoutOptions()
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {args.top}")
placeholders = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
for gds in args.gds:
    layout.read(gds)

missing = sorted(name for name in placeholders if layout.cell(name).is_ghost_cell())
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(missing))

# The libraries bring every cell that they hold. Those that the design
# does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The library and cell dates are written as zero, so that two merges of one
# layout are equal byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"merge_gds: {args.out}, top {args.top} with {len(placeholders)} kinds of cells, macros and vias")
