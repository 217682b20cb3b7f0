# Picture of a placed database: standard cells coloured by unit, macros grey (openroad -python)
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

WIDTH = 960
COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (255, 215, 180),
]

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["MLSD_PICTURE_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]


def unit_of(name):
    first = name.replace("\\", "").split("/")[0].split(".")[0]
    return first if first.startswith(("u_", "gen_")) else "top"


units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        colour = (90, 90, 90)
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.isFiller():
        continue
    else:
        unit = unit_of(inst.getName())
        colour = units.setdefault(unit, COLOURS[len(units) % len(COLOURS)])
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, WIDTH)):
            row[x] = colour

write_png(os.environ["MLSD_PICTURE"], pixels)
print("units:", ", ".join(sorted(units)))
