# Layout picture of the placed design, registers coloured by unit
# Registers keep their RTL names, so they show where each unit lies; the
# unnamed logic between them is grey.
# Usage: openroad -python -exit flow/picture.py [database] [image]
import os
import struct
import sys
import zlib

import numpy as np
import odb
import openroad

flow_dir = os.path.dirname(os.path.abspath(__file__))
odb_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
    flow_dir, "..", "build", "flow", "results", "asap7", "sdu", "base", "3_place.odb")
image_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(flow_dir, "..", "runs", "sdu_placed.png")
um_per_pixel = 0.25

# colours
palette = {
    "background": (16, 16, 24),
    "core": (40, 40, 52),
    "macro": (150, 150, 160),
    "macro_edge": (230, 230, 235),
    "pin": (255, 60, 60),
    "u_delay": (80, 160, 255),
    "u_fft": (110, 210, 90),
    "u_reorder": (240, 170, 50),
    "u_rotator": (220, 90, 220),
    "u_model": (90, 220, 220),
    "u_clock": (255, 255, 90),
    "logic": (105, 105, 118),
    "physical": (70, 70, 85),
}
names = list(palette)

db = openroad.Design.createDetachedDb()
db = odb.read_db(db, odb_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / um_per_pixel) + 1
height = int(die.dy() / dbu / um_per_pixel) + 1
canvas = np.full((height, width), names.index("background"), dtype=np.uint8)


def fill(box, colour, edge=None):
    x0 = int(box.xMin() / dbu / um_per_pixel)
    x1 = max(x0 + 1, int(box.xMax() / dbu / um_per_pixel))
    y0 = int(box.yMin() / dbu / um_per_pixel)
    y1 = max(y0 + 1, int(box.yMax() / dbu / um_per_pixel))
    canvas[y0:y1, x0:x1] = names.index(colour)
    if edge:
        canvas[y0:y1, [x0, x1 - 1]] = names.index(edge)
        canvas[[y0, y1 - 1], x0:x1] = names.index(edge)


fill(block.getCoreArea(), "core")
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        fill(inst.getBBox(), "macro", "macro_edge")
    elif master.isEndCap() or master.getName().startswith("TAPCELL"):
        fill(inst.getBBox(), "physical")
    else:
        unit = inst.getName().split(".")[0]
        fill(inst.getBBox(), unit if unit in palette else "logic")
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, "pin")

# PNG with a palette, north up
rows = np.flipud(canvas)
raw = b"".join(b"\x00" + row.tobytes() for row in rows)
plte = b"".join(bytes(palette[name]) for name in names)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", plte))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"picture: {image_file}, {width} x {height} pixels")
