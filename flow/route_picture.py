# Pictures of the routed GDS: the layout, and routing use by tile ($PYTHON_EXE with the klayout module)
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

WIDTH = 960
TILE_UM = 4.0
# GDS layer, datatype and track pitch in um of each signal layer
LAYERS = {"M2": (20, 0.036), "M3": (30, 0.036), "M4": (40, 0.048), "M5": (50, 0.048),
          "M6": (60, 0.064), "M7": (70, 0.064)}

gds = os.environ["MLSD_PICTURE_GDS"]

# Layout
view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(os.environ["MLSD_LAYER_PROPERTIES"])
view.max_hier()
# Routing layers only, without the cells' insides
for layer in view.each_layer():
    layer.visible = layer.source_layer in [number for number, _ in LAYERS.values()] or layer.source_layer == 235
    layer.dither_pattern = 1
view.zoom_fit()
layout = view.cellview(0).layout()
top = layout.top_cell()
box = top.bbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(os.environ["MLSD_PICTURE"], WIDTH, height)

# Routed length by tile and layer, from the wires in the top cell
columns = int(box.width() * layout.dbu / TILE_UM) + 1
rows = int(box.height() * layout.dbu / TILE_UM) + 1
fullest = 0.0
use = [[0.0] * columns for _ in range(rows)]
for name, (number, pitch) in LAYERS.items():
    length = [[0.0] * columns for _ in range(rows)]
    index = layout.find_layer(number, 0)
    if index is None:
        sys.exit(f"route_picture: layer {name} not in {gds}")
    for shape in top.shapes(index).each():
        # A long wire is shared out over the tiles that it crosses.
        shape_box = shape.bbox()
        first_column = max(0, int((shape_box.left - box.left) * layout.dbu / TILE_UM))
        last_column = min(columns - 1, int((shape_box.right - box.left) * layout.dbu / TILE_UM))
        first_row = max(0, int((shape_box.bottom - box.bottom) * layout.dbu / TILE_UM))
        last_row = min(rows - 1, int((shape_box.top - box.bottom) * layout.dbu / TILE_UM))
        tiles = (last_column - first_column + 1) * (last_row - first_row + 1)
        share = max(shape_box.width(), shape_box.height()) * layout.dbu / tiles
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                length[row][column] += share
    capacity = TILE_UM * TILE_UM / pitch
    for row in range(rows):
        for column in range(columns):
            use[row][column] = max(use[row][column], length[row][column] / capacity)

scale = WIDTH / columns
pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]
for y in range(height):
    row = min(rows - 1, int((height - 1 - y) * rows / height))
    for x in range(WIDTH):
        level = min(1.0, use[row][min(columns - 1, int(x / scale))])
        fullest = max(fullest, level)
        pixels[y][x] = (int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
write_png(os.environ["MLSD_USE_PICTURE"], pixels)
print(f"route_picture: fullest {TILE_UM:g} um tile uses {100 * fullest:.0f}% of one layer's tracks")
