# Pictures of a routed database: wires by layer over the cells, and routing use by tile (openroad -python)
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

WIDTH = 960
TILE_UM = 4.0
LAYER_COLOURS = {
    "M2": (0, 130, 200), "M3": (230, 25, 75), "M4": (60, 180, 75),
    "M5": (245, 130, 48), "M6": (145, 30, 180), "M7": (70, 200, 200),
}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["MLSD_PICTURE_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]


def paint(box, colour):
    x0 = int((box[0] - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box[2] - die.xMin()) * scale))
    y0 = int((die.yMax() - box[3]) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box[1]) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, WIDTH)):
            row[x] = colour


# Cells light grey, macros dark grey
for inst in block.getInsts():
    box = inst.getBBox()
    colour = (90, 90, 90) if inst.getMaster().isBlock() else (225, 225, 225)
    paint((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour)

# Signal wires, lower layers first; wire length by tile and layer for the use map
columns = int(die.dx() / dbu / TILE_UM) + 1
rows = int(die.dy() / dbu / TILE_UM) + 1
use = {name: [[0.0] * columns for _ in range(rows)] for name in LAYER_COLOURS}
shapes = {name: [] for name in LAYER_COLOURS}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    iterator = odb.dbWireShapeItr()
    iterator.begin(net.getWire())
    shape = odb.dbShape()
    while iterator.next(shape):
        if shape.isVia():
            continue
        layer = shape.getTechLayer().getName()
        if layer not in shapes:
            continue
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        shapes[layer].append(box)
        length = max(box[2] - box[0], box[3] - box[1]) / dbu
        centre_x = (box[0] + box[2]) / 2 / dbu
        centre_y = (box[1] + box[3]) / 2 / dbu
        use[layer][min(int(centre_y / TILE_UM), rows - 1)][min(int(centre_x / TILE_UM), columns - 1)] += length
for layer in LAYER_COLOURS:
    for box in shapes[layer]:
        paint(box, LAYER_COLOURS[layer])
write_png(os.environ["MLSD_PICTURE"], pixels)

# Use by tile: the fuller layer of each tile, as routed length over track length
pitches = {name: tech.findLayer(name).getPitch() / dbu for name in LAYER_COLOURS}
capacity = {name: TILE_UM * TILE_UM / pitches[name] for name in LAYER_COLOURS}
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]
fullest = 0.0
for row in range(rows):
    for column in range(columns):
        fraction = max(use[name][row][column] / capacity[name] for name in LAYER_COLOURS)
        fullest = max(fullest, fraction)
        level = min(1.0, fraction)
        colour = (int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
        x0 = column * TILE_UM * dbu + die.xMin()
        y0 = row * TILE_UM * dbu + die.yMin()
        paint((x0, y0, x0 + TILE_UM * dbu, y0 + TILE_UM * dbu), colour)
write_png(os.environ["MLSD_USE_PICTURE"], pixels)
print(f"fullest tile: {100 * fullest:.0f}% of one layer's tracks")
