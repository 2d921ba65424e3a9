# GDS stream

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF over the LEFs with the platform's layer map
# The LEFs are named in full, because the platform's technology file finds them relative to the DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: the DEF has no cell {args.top}")
print(f"stream: read {args.def_file}, {layout.cells()} cells")

# Empty the cells, keeping the vias, and fill them from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep only the design's tree
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(top)
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR, {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: ERROR, {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

streamed.write(args.out)
print(f"stream: wrote {args.out}, {streamed.cells()} cells")
