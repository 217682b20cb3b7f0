"""Utilization of each floorplan region in a database.

Run as: openroad -python -threads 2 -no_init -exit scripts/region_utilization.py DATABASE.odb
"""

import os
import sys

import odb

REGIONS = ('west', 'middle', 'east')

# This is the project's own routability bound, not a target of the
# specification. The regions start at 52% and place near 55%, and the bound
# leaves room for clock buffers, hold buffers and timing repair on top.
LIMIT_PCT = 70.0

# Fill and decap only take up the space that is left, so they are left out.
FILL = 'CORE_SPACER'


def overlap(a, b):
    width = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    height = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return float(width) * height if width > 0 and height > 0 else 0.0


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: region_utilization.py DATABASE.odb')
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f'region_utilization: no database {path}')
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f'region_utilization: cannot read {path}')
    block = db.getChip().getBlock()

    boxes = {}
    for region in block.getRegions():
        boundaries = list(region.getBoundaries())
        if len(boundaries) != 1:
            sys.exit(f'region_utilization: region {region.getName()} has {len(boundaries)} boxes, not one')
        boxes[region.getName()] = boundaries[0]
    if sorted(boxes) != sorted(REGIONS):
        sys.exit(f'region_utilization: regions are {sorted(boxes)}, not {list(REGIONS)}')

    # Cells, taps and macros
    used = dict.fromkeys(REGIONS, 0.0)
    for inst in block.getInsts():
        if inst.getMaster().getType() == FILL:
            continue
        if not inst.isPlaced():
            sys.exit(f'region_utilization: {inst.getName()} is not placed')
        inst_box = inst.getBBox()
        for name, box in boxes.items():
            used[name] += overlap(box, inst_box)

    results = {}
    for name in REGIONS:
        box = boxes[name]
        area = float(box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        results[name] = 100.0 * used[name] / area
    worst = max(results, key=results.get)
    verdict = 'PASS' if results[worst] <= LIMIT_PCT else 'FAIL'
    figures = ', '.join(f'{name} {results[name]:.1f}%' for name in REGIONS)
    print(f'region_utilization {verdict}: {figures} (limit {LIMIT_PCT:.0f}% each), {path}')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
