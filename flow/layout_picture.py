# Layout picture: macros, cell density and pins of a database, as a PNG
#   openroad -python flow/layout_picture.py DATABASE PICTURE [NAME_PREFIX,...]
# Cells whose names start with a given prefix are marked in magenta.
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

database, picture = sys.argv[1], sys.argv[2]
prefixes = tuple(sys.argv[3].split(",")) if len(sys.argv) > 3 else ()
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = 1600 / die.dx()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(y0, y1), slice(x0, x1)


# Cell area per pixel, split into logic and clock tree
logic = numpy.zeros((height, width))
clock = numpy.zeros((height, width))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    rows, columns = pixels(inst.getBBox())
    name = master.getName()
    target = clock if name.startswith(("ICG", "BUFx16f", "BUFx12f")) or inst.getName().startswith("clk") else logic
    target[rows, columns] += 1.0

image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
shade = numpy.clip(logic / max(1.0, numpy.percentile(logic[logic > 0], 95)), 0, 1)
for channel, low in enumerate((70, 110, 70)):
    image[:, :, channel] = (255 - shade * (255 - low)).astype(numpy.uint8)
image[clock > 0] = (220, 120, 20)
for box in macros:
    rows, columns = pixels(box)
    image[rows, columns] = (40, 70, 140)
    image[rows.start:rows.stop, columns.start] = (10, 20, 60)
    image[rows.start:rows.stop, columns.stop - 1] = (10, 20, 60)
    image[rows.start, columns] = (10, 20, 60)
    image[rows.stop - 1, columns] = (10, 20, 60)

# Core outline and signal pins
core = block.getCoreArea()
rows, columns = pixels(core)
image[rows.start, columns] = (0, 0, 0)
image[rows.stop - 1, columns] = (0, 0, 0)
image[rows, columns.start] = (0, 0, 0)
image[rows, columns.stop - 1] = (0, 0, 0)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        rows, columns = pixels(pin.getBBox())
        image[max(0, rows.start - 2):rows.stop + 2, max(0, columns.start - 2):columns.stop + 2] = (200, 20, 20)

# Marked cells
marked = 0
for inst in block.getInsts() if prefixes else ():
    if inst.getName().startswith(prefixes):
        rows, columns = pixels(inst.getBBox())
        image[max(0, rows.start - 3):rows.stop + 3, max(0, columns.start - 3):columns.stop + 3] = (230, 0, 200)
        marked += 1
if prefixes and not marked:
    sys.exit(f"layout picture: no cell starts with {', '.join(prefixes)}")

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout picture: {picture}, {width} x {height} pixels, {len(macros)} macros, {marked} cells marked")
