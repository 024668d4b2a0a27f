# Reads the GDS back: one top cell, eif, whose outline is the routed die.
#   klayout -zz -r flow/views_read_gds.py -rd gds_file=... -rd def_file=...
import re
import sys

import pya

die = None
with open(def_file) as file:
    units = None
    for line in file:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    print(f"gds: FAIL, no DIEAREA in {def_file}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["eif"]:
    print(f"gds: FAIL, top cells {tops}, expected eif alone")
    sys.exit(1)
box = layout.top_cell().dbbox()
outline = [box.left, box.bottom, box.right, box.top]
if any(abs(found - expected) > layout.dbu / 2 for found, expected in zip(outline, die)):
    print(f"gds: FAIL, eif spans {outline} um, the die {die} um")
    sys.exit(1)
print(f"gds: PASS, top cell eif of {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um as the die")
