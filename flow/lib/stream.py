# =============================================================================
# stream.py : DEF to GDS with the kit's cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed in the DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

# The LEF files are given by absolute path. The technology file names them
# relative to the DEF's folder, and a DEF read from elsewhere then loses its
# vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

for gds in args.gds:
    layout.read(gds)

# ---------------------------------------------------------------------------
# Hardened blocks
# ---------------------------------------------------------------------------

# The DEF reader leaves a flipped block at the DEF point itself, so the east
# banks (FN) of the top were drawn over the west banks. Each block instance is
# placed again so that its oriented outline starts at the DEF point. Only the
# orientations that a row of blocks can take are known here, and any other
# stops the stream.
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}

if args.blocks:
    units = None
    placements = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(args.def_file) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match and match.group(2) in args.blocks:
                name, master, x, y, orientation = match.groups()
                placements[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orientation)

    placed = 0
    for instance in top.each_inst():
        if instance.cell.name not in args.blocks:
            continue
        match = None
        corners = [instance.dcplx_trans.disp, instance.dbbox().p1]
        for master, x, y, orientation in placements.values():
            if master == instance.cell.name and any(abs(point.x - x) < 1e-3 and abs(point.y - y) < 1e-3
                                                    for point in corners):
                match = (x, y, orientation)
        if match is None:
            sys.exit(f"stream: block instance of {instance.cell.name} at {instance.dcplx_trans.disp} not in the DEF")
        x, y, orientation = match
        if orientation not in ORIENTATIONS:
            sys.exit(f"stream: block {instance.cell.name} at {x} {y} has orientation {orientation}")
        rotation = db.DTrans(ORIENTATIONS[orientation], 0, 0)
        outline = rotation * instance.cell.dbbox()
        instance.dcplx_trans = db.DCplxTrans(db.DTrans(ORIENTATIONS[orientation], x - outline.left, y - outline.bottom))
        placed += 1
    if placed != len(placements):
        sys.exit(f"stream: {placed} block instances placed, the DEF has {len(placements)}")
    print(f"stream: {placed} block instances placed from the DEF")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors")

# The output may be a temporary name, so the format is given.
save = db.SaveLayoutOptions()
save.format = "GDS2"
merged.write(args.out, save)
print(f"stream: {args.out} with {merged.cells()} cells")
