"""Placement picture: memories dark grey, standard cells coloured by unit.

Run as: openroad -no_splash -python -exit flow/layout_picture.py DATABASE IMAGE
"""

import struct
import sys
import zlib

import odb

WIDTH = 1200
UNIT_COLOURS = {
    "u_farrow_interp": (230, 159, 0),
    "u_timing_loop": (240, 228, 66),
    "u_derotator": (86, 180, 233),
    "u_carrier_nco": (0, 114, 178),
    "u_carrier_loop": (0, 114, 178),
    "u_tcm_slicer": (0, 158, 115),
    "u_tcm_acs": (204, 121, 167),
    "u_lms_error": (213, 94, 0),
    "traceback": (120, 80, 160),
    "reslice": (150, 110, 190),
    "deinterleave": (160, 160, 60),
    "axi": (150, 150, 150),
    "regs": (150, 150, 150),
}
OTHER = (200, 200, 200)
MEMORY = (70, 70, 70)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (WIDTH * height))


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - 1 - int((box.yMax() - die.yMin()) * scale)
    y1 = max(y0 + 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        start = (y * WIDTH + max(x0, 0)) * 3
        pixels[start:start + 3 * (min(x1, WIDTH) - max(x0, 0))] = bytes(colour) * (min(x1, WIDTH) - max(x0, 0))


# standard cells first, memories on top
memories = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        memories.append(inst)
        continue
    if master.isFiller() or master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    unit = inst.getName().split(".")[0]
    fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))
for inst in memories:
    fill(inst.getBBox(), MEMORY)

# die outline
for x in range(WIDTH):
    for y in (0, height - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes((0, 0, 0))
for y in range(height):
    for x in (0, WIDTH - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes((0, 0, 0))

write_png(sys.argv[2], WIDTH, height, pixels)
