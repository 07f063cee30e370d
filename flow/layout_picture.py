"""Placement picture: memories dark grey, standard cells coloured by unit, and
the clk_core distribution (trunk, root, taps and splitters) drawn from each
driver to its loads.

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
CLOCK_LEVELS = {"clktrunk": (200, 0, 0), "clkroot": (200, 0, 0), "clktap": (0, 0, 0), "clksplit": (90, 90, 90)}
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

def point(x, y):
    return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)


def dot(x, y, colour, size):
    for row in range(y - size, y + size + 1):
        for column in range(x - size, x + size + 1):
            if 0 <= row < height and 0 <= column < WIDTH:
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)


def line(start, end, colour):
    (x0, y0), (x1, y1) = start, end
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        dot(x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps, colour, 1)


def centre(inst):
    box = inst.getBBox()
    return point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# clk_core distribution, each driver joined to its loads
drivers = [inst for inst in block.getInsts() if inst.getName().split("_")[0] in CLOCK_LEVELS]
for inst in drivers:
    colour = CLOCK_LEVELS[inst.getName().split("_")[0]]
    output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    for load in output.getNet().getITerms():
        if load.isInputSignal():
            line(centre(inst), centre(load.getInst()), colour)
port = block.findBTerm("clk_core").getBBox()
for inst in drivers:
    colour = CLOCK_LEVELS[inst.getName().split("_")[0]]
    dot(*centre(inst), colour, 2 if inst.getName().startswith("clksplit") else 5)
dot(*point(port.xMin(), (port.yMin() + port.yMax()) // 2), (200, 0, 0), 5)

# die outline
for x in range(WIDTH):
    for y in (0, height - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes((0, 0, 0))
for y in range(height):
    for x in (0, WIDTH - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes((0, 0, 0))

write_png(sys.argv[2], WIDTH, height, pixels)
