#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with the kit's cell layouts kept as instances.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF AND LEF
# The technology file names its LEF relative to the DEF, so the full list is
# given here. Otherwise the vias of the LEF are lost with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# Cells drawn from LEF are emptied and take the kit's GDS. Vias stay as the
# DEF reader built them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in args.black_box:
        print(f"no layout for cell {cell.name}")
        faults += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"{faults} cells without layout or parent; no GDS written")

merged.write(args.out)
instances = sum(1 for _ in merged_top.each_inst())
print(f"{args.out}: {merged.cells()} cells, {instances} instances in {args.top}, {os.path.getsize(args.out)} bytes")
for name in args.black_box:
    if merged.cell(name) is not None:
        print(f"{name} has no layout and stays an empty cell")
