"""Wires of an ECO round against its input: unchanged nets keep every shape, changed nets are routed.

With --neighbours-may-move, unchanged nets whose wires the router moved are
counted and listed instead of failing the check; a lost wire still fails it.

Run as: openroad -python -no_init -exit scripts/eco_wires.py BEFORE.odb AFTER.odb NETS
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_block, wire_shapes  # noqa: E402


# Vias and the metal of a wire, as a form that does not depend on how the
# wire is cut into segments. Parasitic extraction orders the wires again and
# splits segments at branch points, so collinear pieces of one width are
# merged before the comparison.
def wire_geometry(wire):
    vias = []
    runs = {}
    for shape in wire_shapes(wire):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if shape.isVia():
            vias.append(((shape.getTechVia() or shape.getVia()).getName(), box))
            continue
        layer = shape.getTechLayer().getName()
        if box[2] - box[0] >= box[3] - box[1]:
            runs.setdefault((layer, 'x', box[1], box[3]), []).append((box[0], box[2]))
        else:
            runs.setdefault((layer, 'y', box[0], box[2]), []).append((box[1], box[3]))
    metal = []
    for key, spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                metal.append((key, start, end))
                start, end = low, high
        metal.append((key, start, end))
    return sorted(set(vias)), sorted(metal)


# Metal of a wire as the union of its boxes, layer by layer, cut into
# vertical slabs. Slower than wire_geometry, so only for wires whose pieces
# differ: extraction also trims the ends of short pieces that lie inside
# others.
def metal_union(wire):
    boxes = {}
    for shape in wire_shapes(wire):
        if not shape.isVia():
            boxes.setdefault(shape.getTechLayer().getName(), []).append(
                (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    union = {}
    for layer, rects in boxes.items():
        edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
        slabs = []
        for left, right in zip(edges, edges[1:]):
            spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
            merged = []
            for low, high in spans:
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            cover = tuple(tuple(span) for span in merged)
            if slabs and slabs[-1][1] == left and slabs[-1][2] == cover:
                slabs[-1][1] = right
            elif cover:
                slabs.append([left, right, cover])
        union[layer] = [tuple(slab) for slab in slabs]
    return union


def same_wires(old_wire, new_wire):
    old, new = wire_geometry(old_wire), wire_geometry(new_wire)
    if old == new:
        return True
    return old[0] == new[0] and metal_union(old_wire) == metal_union(new_wire)


def routable(net):
    return not net.isSpecial() and len(net.getITerms()) + len(net.getBTerms()) > 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', help='nets that the round routed again, one a line')
    parser.add_argument('--neighbours-may-move', action='store_true',
                        help='count unchanged nets with other wires without failing: the detailed router '
                             'of flow/eco_route.tcl may move a neighbour to mend spacing')
    args = parser.parse_args()

    before_db, before = read_block(args.before, 'eco_wires')
    after_db, after = read_block(args.after, 'eco_wires')
    with open(args.nets) as lines:
        changed = {line.strip() for line in lines if line.strip()}

    kept = 0
    kept_length = 0
    differ = []
    lost = []
    for net in after.getNets():
        name = net.getName()
        if net.isSpecial() or name in changed:
            continue
        old = before.findNet(name)
        if old is None:
            differ.append(f'{name} is new but was not routed')
            continue
        old_wire, new_wire = old.getWire(), net.getWire()
        if old_wire is None and new_wire is None:
            continue
        if new_wire is None:
            lost.append(name)
            continue
        if old_wire is None or not same_wires(old_wire, new_wire):
            differ.append(name)
            continue
        kept += 1
        kept_length += new_wire.getLength()

    unrouted_before = sum(1 for net in before.getNets() if routable(net) and net.getWire() is None)
    unrouted_after = [net.getName() for net in after.getNets() if routable(net) and net.getWire() is None]
    changed_unrouted = [name for name in unrouted_after if name in changed]
    changed_length = sum(after.findNet(name).getWire().getLength() for name in changed
                         if after.findNet(name) is not None and after.findNet(name).getWire() is not None)

    print(f'unchanged nets with identical wires {kept}, {kept_length / 1000.0:.1f} um')
    print(f'nets routed again {len(changed)}, {changed_length / 1000.0:.1f} um of wire')
    print(f'nets with two or more pins and no wire: before {unrouted_before}, after {len(unrouted_after)}')
    faults = []
    if differ and args.neighbours_may_move:
        moved_length = sum(after.findNet(name).getWire().getLength() for name in differ
                           if after.findNet(name) is not None and after.findNet(name).getWire() is not None)
        print(f"unchanged nets that the router moved {len(differ)}, {moved_length / 1000.0:.1f} um of wire: "
              f"{' '.join(differ[:10])}")
    elif differ:
        faults.append(f"{len(differ)} unchanged nets have other wires: {' '.join(differ[:10])}")
    if lost:
        faults.append(f'{len(lost)} unchanged nets lost their wires, such as {lost[0]}')
    if changed_unrouted:
        faults.append(f'{len(changed_unrouted)} nets routed again have no wires, such as {changed_unrouted[0]}')
    if len(unrouted_after) > unrouted_before:
        faults.append(f'{len(unrouted_after) - unrouted_before} more nets without wires than before')
    for fault in faults:
        print(f'eco_wires FAIL: {fault}')
    print(f'eco_wires {"FAIL" if faults else "PASS"}')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
