"""Streams a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology file names its LEF relative to the DEF's folder, and a missed LEF
# loses every via with only a warning, so the full paths are given here
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"cell {cell.name} has no layout and is left empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

result.write(args.out)
sys.exit(1 if errors else 0)
