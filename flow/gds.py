#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds.py   GDS of a level from its routed DEF
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--empty", action="append", default=[],
                    help="cells that have no layout, such as the kit's SRAM stand-ins")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Routed DEF, with LEF cells as empty placeholders
# ----------------------------------------------------------------------

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# Reading into the same layout fills each placeholder of the same name
for path in args.gds:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() and cell.name != top.name:
        if any(cell.name.startswith(prefix) for prefix in args.empty):
            cell.ghost_cell = False
            continue
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# Cells that the design does not use come in with the libraries
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.out)
print(f"{args.out}: {layout.cells()} cells, top {top.name}")
