"""Scratch DEF for routing a few nets again in a strip of the die.

Run as: openroad -python -no_init -exit flow/strip_route.py DB NETS DEF [--margin UM]

This is the method of runs/repair-06; the clock-pin stage of the Makefile
routes its changed nets with it. The router's first iterations walk the whole die whenever ordinary
nets with wires are present, so its memory follows the area it covers
(runs/repair-05 and repair-06). The DEF written here therefore has a die
of its own: a strip across the block's full width, from MARGIN below to
MARGIN above the listed nets' wires and cells, widened where a macro
crosses its edge. In it the listed nets have no wires, every other net
with wires in the strip is an ordinary net with FIXED wiring cut to the
strip (path segments and vias; rectangle patches alone are not seen by
the router), the power grid is cut to the strip, and cells outside it
and fill cells are left out. flow/strip_route.tcl routes it, and
scripts/splice_routes.py copies the listed nets back into the database
(their names are written to DEF.nets).
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from layout_db import read_block, wire_shapes  # noqa: E402
from hold_nets import wire_boxes  # noqa: E402


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace('[', '\\[').replace(']', '\\]'))
    return net


def strip_of(block, nets, margin):
    ys = []
    for net in nets:
        if net.getWire() is not None:
            for _, _, y1, _, y2 in wire_boxes(net.getWire()):
                ys += [y1, y2]
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            ys += [box.yMin(), box.yMax()]
    die = block.getDieArea()
    y1 = max(die.yMin(), min(ys) - margin)
    y2 = min(die.yMax(), max(ys) + margin)
    # The global router crashed on a macro outside the die.
    changed = True
    while changed:
        changed = False
        for inst in block.getInsts():
            box = inst.getBBox()
            if inst.getMaster().isBlock() and box.yMax() > y1 and box.yMin() < y2 \
                    and (box.yMin() < y1 or box.yMax() > y2):
                y1, y2 = min(y1, box.yMin()), max(y2, box.yMax())
                changed = True
    return die.xMin(), y1, die.xMax(), y2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('db')
    parser.add_argument('nets', help='nets to route again, one a line')
    parser.add_argument('def_file')
    parser.add_argument('--margin', type=float, default=2.0, help='um above and below the nets')
    args = parser.parse_args()

    db, block = read_block(args.db, 'strip_route')
    names = [line.strip() for line in open(args.nets) if line.strip()]
    nets = [find_net(block, name) for name in names]
    missing = [name for name, net in zip(names, nets) if net is None]
    if missing:
        sys.exit(f'strip_route: {len(missing)} nets are not in {args.db}, such as {missing[0]}')
    routed = {net.getName() for net in nets}
    x1, y1, x2, y2 = strip_of(block, nets, int(args.margin * block.getDbUnitsPerMicron()))

    def inside(box):
        return x1 <= box.xMin() and box.xMax() <= x2 and y1 <= box.yMin() and box.yMax() <= y2

    def crosses(bx1, by1, bx2, by2):
        return bx1 < x2 and x1 < bx2 and by1 < y2 and y1 < by2

    block.setDieArea(odb.Rect(x1, y1, x2, y2))
    for row in list(block.getRows()):
        if row.getBBox().yMax() <= y1 or row.getBBox().yMin() >= y2:
            odb.dbRow.destroy(row)

    # Other nets: cut to the strip, held as FIXED ordinary nets
    held = dropped = segments = patches = 0
    for net in list(block.getNets()):
        if net.isSpecial():
            continue
        wire = net.getWire()
        if net.getName() in routed:
            if wire is not None:
                odb.dbWire.destroy(wire)
            continue
        shapes = []
        if wire is not None:
            for shape in wire_shapes(wire):
                if shape.isVia():
                    if inside(shape):
                        via = shape.getTechVia() or shape.getVia()
                        extent = via.getBBox()
                        shapes.append(('via', via, shape.xMin() - extent.xMin(), shape.yMin() - extent.yMin()))
                elif crosses(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    shapes.append(('metal', shape.getTechLayer(), max(shape.xMin(), x1), max(shape.yMin(), y1),
                                   min(shape.xMax(), x2), min(shape.yMax(), y2)))
        if not shapes:
            odb.dbNet.destroy(net)
            dropped += 1
            continue
        odb.dbWire.destroy(wire)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        for item in shapes:
            if item[0] == 'via':
                _, via, ox, oy = item
                encoder.newPath(via.getBottomLayer(), 'ROUTED')
                encoder.addPoint(ox, oy)
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
                continue
            # A segment of the layer's width with its default extension
            # reproduces the box; anything else is a patch.
            _, layer, bx1, by1, bx2, by2 = item
            width = layer.getWidth()
            half = width // 2
            encoder.newPath(layer, 'ROUTED')
            if width % 2 == 0 and by2 - by1 == width and bx2 - bx1 > width:
                encoder.addPoint(bx1 + half, by1 + half)
                encoder.addPoint(bx2 - half, by1 + half)
                segments += 1
            elif width % 2 == 0 and bx2 - bx1 == width and by2 - by1 > width:
                encoder.addPoint(bx1 + half, by1 + half)
                encoder.addPoint(bx1 + half, by2 - half)
                segments += 1
            else:
                cx, cy = (bx1 + bx2) // 2, (by1 + by2) // 2
                encoder.addPoint(cx, cy)
                encoder.addRect(bx1 - cx, by1 - cy, bx2 - cx, by2 - cy)
                patches += 1
        encoder.end()
        net.setWireType('FIXED')
        held += 1

    # Power grid: boxes cut to the strip, vias outside it left out
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if inside(box):
                    continue
                if not box.isVia() and crosses(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    odb.dbSBox.create(swire, box.getTechLayer(), max(box.xMin(), x1), max(box.yMin(), y1),
                                      min(box.xMax(), x2), min(box.yMax(), y2), box.getWireShapeType())
                odb.dbSBox.destroy(box)

    cells = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if inst.getMaster().getType() == 'CORE_SPACER' \
                or not crosses(box.xMin(), box.yMin(), box.xMax(), box.yMax()) \
                or (not inst.getMaster().isBlock() and not inside(box)):
            odb.dbInst.destroy(inst)
        else:
            cells += 1

    odb.write_def(block, args.def_file)
    # The old global-routing grid would cover the whole die.
    with open(args.def_file) as text:
        lines = [line for line in text if not line.startswith('GCELLGRID')]
    with open(args.def_file, 'w') as text:
        text.writelines(lines)
    with open(args.def_file + '.nets', 'w') as out:
        out.write(''.join(name + '\n' for name in sorted(routed)))
    unit = block.getDbUnitsPerMicron()
    print(f'strip_route: strip {y1 / unit:.3f} to {y2 / unit:.3f} um, {len(routed)} nets to route, '
          f'{held} nets held ({segments} segments, {patches} patches), {dropped} nets left out, {cells} cells')


if __name__ == '__main__':
    main()
