"""Scratch DEF for routing an ECO's changed nets with every other net held.

Run as: openroad -python -no_init -exit scripts/hold_nets.py DB NETS DEF [--changes FILE --routed FILE]
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_block, wire_shapes  # noqa: E402

# Layers of pin access, and how far beside a changed cell a held wire on
# them still blocks its pins (dbu)
ACCESS_LAYERS = ('M1', 'V1', 'M2', 'V2', 'M3')
ACCESS_MARGIN = 100
# Only short nets are released. Routed again without timing, a long tree net
# of round 2 moved from M4 and M5 down to M2 and M3 and cost a path 35 ps;
# a long net that still blocks a pin is released by the router's second pass.
RELEASE_LENGTH = 20000
BIN = 2000
VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|R|SL)$')


# Every shape of a routed net: segments and patches as they are, vias as
# their metal and cut boxes
def wire_boxes(wire):
    boxes = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            extent = via.getBBox()
            dx = shape.xMin() - extent.xMin()
            dy = shape.yMin() - extent.yMin()
            for box in via.getBoxes():
                boxes.append((box.getTechLayer(), box.xMin() + dx, box.yMin() + dy,
                              box.xMax() + dx, box.yMax() + dy))
        else:
            boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


# Boxes of the cells that are new or have a new footprint, binned
def changed_cell_bins(block, changes):
    bins = {}
    with open(changes) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 3 or words[2] == '-':
                continue
            name, was, now = words
            if was != '-' and VT_SUFFIX.sub('', was) == VT_SUFFIX.sub('', now):
                continue
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f'hold_nets: changed cell {name} is not in the database')
            box = inst.getBBox()
            area = (box.xMin() - ACCESS_MARGIN, box.yMin(), box.xMax() + ACCESS_MARGIN, box.yMax())
            for x in range(area[0] // BIN, area[2] // BIN + 1):
                for y in range(area[1] // BIN, area[3] // BIN + 1):
                    bins.setdefault((x, y), []).append(area)
    return bins


def blocks_access(boxes, bins):
    for layer, x1, y1, x2, y2 in boxes:
        if layer.getName() not in ACCESS_LAYERS:
            continue
        for x in range(x1 // BIN, x2 // BIN + 1):
            for y in range(y1 // BIN, y2 // BIN + 1):
                for cx1, cy1, cx2, cy2 in bins.get((x, y), ()):
                    if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                        return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('db')
    parser.add_argument('nets', help='nets to route, one a line')
    parser.add_argument('def_file')
    parser.add_argument('--changes', help='changed cells, one a line: name, master before, master after')
    parser.add_argument('--routed', help='file for every net to route, those listed and those released')
    args = parser.parse_args()

    db, block = read_block(args.db, 'hold_nets')
    with open(args.nets) as lines:
        routed = {line.strip() for line in lines if line.strip()}
    missing = sorted(name for name in routed if block.findNet(name) is None)
    if missing:
        sys.exit(f'hold_nets: {len(missing)} nets to route are not in {args.db}, such as {missing[0]}')

    # The router leaves special nets alone and sees their wires as fixed
    # shapes, so each held net becomes special with its wires as special
    # wires. Nets without wires are held too, so that only the listed nets
    # are routed. A held wire over or beside a new or resized cell can leave
    # a pin of it without access (runs of the east corner ended with M2
    # shorts that the router could not clear), so such nets are released
    # and routed again as well. Clock nets stay held, so that the tree keeps
    # its wires and skew.
    bins = changed_cell_bins(block, args.changes) if args.changes else {}
    held = 0
    shapes = 0
    released = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        wire = net.getWire()
        if wire is not None:
            boxes = wire_boxes(wire)
            clock = net.getSigType() == 'CLOCK' or net.getNonDefaultRule() is not None
            local = wire.getLength() <= RELEASE_LENGTH
            if bins and local and not clock and blocks_access(boxes, bins):
                odb.dbWire.destroy(wire)
                released.append(net.getName())
                continue
            # The router reads a special box of shape NONE as a path whose
            # ends reach half a width past the box, so a held wire looked
            # 9 nm longer at each end on M2 and M3, and a new wire could end
            # diagonally next to the real end, inside that phantom, where
            # the corner-to-corner rule applies but the router saw a
            # parallel neighbour (the M2.S.6 and M3.S.6 errors of
            # runs/signoff-04 and runs/repair-03). Any other shape is read
            # flush with the box, so the held wires are COREWIRE.
            special = odb.dbSWire.create(net, 'ROUTED')
            for layer, x1, y1, x2, y2 in boxes:
                odb.dbSBox.create(special, layer, x1, y1, x2, y2, 'COREWIRE')
            shapes += len(boxes)
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1

    # Fill cells hold only their rails, which the followpins already cover,
    # and half a million of them slowed the router's pin access, so the
    # scratch DEF leaves them out.
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == 'CORE_SPACER':
            odb.dbInst.destroy(inst)

    unrouted = [name for name in routed if block.findNet(name).getWire() is not None]
    if unrouted:
        sys.exit(f'hold_nets: {len(unrouted)} nets to route still have wires, such as {unrouted[0]}')
    odb.write_def(block, args.def_file)
    if args.routed:
        with open(args.routed, 'w') as out:
            for name in sorted(routed) + released:
                out.write(name + '\n')
    print(f'hold_nets: {held} nets held as special ({shapes} shapes), '
          f'{len(routed)} to route and {len(released)} released beside changed cells')


if __name__ == '__main__':
    main()
