# ============================================================================
# layout_picture.py
# Placement density picture of a stage database
# ============================================================================

import os
import struct
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()

die = block.getDieArea()
width = 1500
scale = width / die.dx()
height = int(die.dy() * scale) + 1
cell_area = [0.0] * (width * height)
pixels = bytearray(b"\xff" * (width * height * 3))


def pixel_span(low, high, limit):
    first = max(0, int(low * scale))
    last = min(limit - 1, int(high * scale))
    return range(first, last + 1)


def paint(box, color, style="fill"):
    columns = pixel_span(box.xMin() - die.xMin(), box.xMax() - die.xMin(), width)
    rows = pixel_span(box.yMin() - die.yMin(), box.yMax() - die.yMin(), height)
    for row in rows:
        for column in columns:
            edge = row in (rows[0], rows[-1]) or column in (columns[0], columns[-1])
            if style == "frame" and not edge:
                continue
            if style == "hatch" and not edge and (row + column) % 6:
                continue
            at = ((height - 1 - row) * width + column) * 3
            pixels[at:at + 3] = bytes(color)


# Standard cells as density, taps and fill left out
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or "tapvpwrvgnd" in name or "__fill_" in name or "__decap_" in name:
        continue
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    columns = pixel_span(box.xMin() - die.xMin(), box.xMax() - die.xMin(), width)
    rows = pixel_span(box.yMin() - die.yMin(), box.yMax() - die.yMin(), height)
    share = box.getDX() * box.getDY() * scale * scale / (len(columns) * len(rows))
    for row in rows:
        for column in columns:
            cell_area[row * width + column] += share

for row in range(height):
    for column in range(width):
        density = min(1.0, 1.5 * cell_area[row * width + column])
        if density > 0.0:
            at = ((height - 1 - row) * width + column) * 3
            pixels[at:at + 3] = bytes((int(255 - 190 * density), int(255 - 150 * density), 255 - int(60 * density)))

# Core outline, macros, blockages and pins
paint(block.getCoreArea(), (150, 150, 150), "frame")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (216, 154, 60))
for blockage in block.getBlockages():
    paint(blockage.getBBox(), (192, 48, 48), "hatch")
for port in block.getBTerms():
    for pin in port.getBPins():
        for box in pin.getBoxes():
            color = (20, 120, 20) if port.getSigType() not in ("POWER", "GROUND") else (200, 40, 200)
            grown = odb.Rect(box.xMin() - 2000, box.yMin() - 2000, box.xMax() + 2000, box.yMax() + 2000)
            paint(grown, color)

rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["PICTURE_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print("picture written to", os.environ["PICTURE_PNG"])
