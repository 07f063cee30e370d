"""Writes the block's pins by edge, in order along each edge, from a database.

Run as: openroad -no_splash -python -exit flow/pin_order.py DATABASE OUTPUT.csv
"""

import csv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        sys.exit(f"{bterm.getName()} has no pin shape")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    pins.append((edge, along, bterm.getName(), x / units, y / units, box.getTechLayer().getName()))

order = {"west": 0, "north": 1, "east": 2, "south": 3}
pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
with open(sys.argv[2], "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["edge", "position", "pin", "x_um", "y_um", "layer"])
    position = {}
    for edge, _, name, x, y, layer in pins:
        position[edge] = position.get(edge, 0) + 1
        writer.writerow([edge, position[edge], name, f"{x:.3f}", f"{y:.3f}", layer])
print(f"{len(pins)} pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(position.items())))
