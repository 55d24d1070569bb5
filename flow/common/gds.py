# ============================================================================
# gds.py : routed DEF and the kit's cell layouts merged into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
cell_layouts = []
for path in arguments.cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the folder it was made in,
# so every LEF is given here with its full path; a LEF that is not found
# costs the vias with no more than a warning.
technology = db.Technology()
technology.load(arguments.layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")

layout.write(arguments.out)
print(f"gds: {top.name} written to {arguments.out}, {top.child_instances()} instances")
