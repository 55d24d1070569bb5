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
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed from their own GDS")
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
# Hardened blocks
# ----------------------------------------------------------------------------

# The reader places a block that comes from a GDS with its origin at the DEF
# location, so a flipped copy lands a block height off. Each copy is placed
# again from the DEF, with its flipped outline on the location.
# DEF orientation as KLayout's rotation and mirror at the x axis
orientations = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True)}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
def_units = 1000
with open(arguments.def_file) as def_text:
    placements = []
    for line in def_text:
        units = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if units:
            def_units = int(units.group(1))
        match = component.match(line)
        if match and match.group(2) in arguments.blocks:
            placements.append(match.groups())

for name in arguments.blocks:
    block = layout.cell(name)
    if block is None:
        sys.exit(f"gds: block {name} is not in the layout")
    for instance in list(top.each_inst()):
        if instance.cell_index == block.cell_index():
            instance.delete()

for instance_name, master, x, y, orientation in placements:
    block = layout.cell(master)
    if orientation not in orientations:
        sys.exit(f"gds: {instance_name} has orientation {orientation}, which is not handled")
    rotation, mirror = orientations[orientation]
    turn = db.DCplxTrans(db.DTrans(rotation, mirror, 0, 0))
    outline = block.dbbox().transformed(turn)
    origin = db.DVector(int(x) / def_units - outline.left, int(y) / def_units - outline.bottom)
    top.insert(db.DCellInstArray(block.cell_index(), db.DCplxTrans(origin) * turn))
    print(f"gds: {instance_name} placed {orientation} with its outline at {int(x) / def_units} {int(y) / def_units}")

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

# Without time stamps the same DEF always gives the same file, so that a
# partition's sign-off run stays valid for the top after a rebuild.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"gds: {top.name} written to {arguments.out}, {top.child_instances()} instances")
