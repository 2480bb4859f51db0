import os
import struct
import sys
import zlib

import odb

database, image = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
width = 1200
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        if outline and y not in (y0, y1):
            for x in (x0, x1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour
            continue
        pixels[(y * width + x0) * 3:(y * width + x1 + 1) * 3] = colour * (x1 - x0 + 1)


fill(block.getCoreArea(), bytes((235, 235, 235)))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), bytes((250, 210, 150)))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), bytes((150, 150, 160)))
        halo = inst.getHalo()
        box = inst.getBBox()
        if halo is not None:
            box = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        fill(box, bytes((200, 60, 60)), outline=True)
    elif inst.getPlacementStatus() in ("PLACED", "FIRM", "FIXED", "LOCKED"):
        colour = (40, 90, 200) if not master.isSequential() else (20, 150, 60)
        fill(inst.getBBox(), bytes(colour))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            rect = odb.Rect(box.xMin() - 2000, box.yMin() - 2000, box.xMax() + 2000, box.yMax() + 2000)
            fill(rect, bytes((220, 0, 0)))

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
