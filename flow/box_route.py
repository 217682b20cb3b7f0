"""Route an ECO round's changed nets in boxes of the die, each with every other wire held.

Run as: openroad -python -no_init -exit flow/box_route.py STEP ...

  release DB NETS CHANGES OUTPUT     NETS and the short signal nets whose
                                     wires block pin access of a new or
                                     resized cell (scripts/hold_nets.py's
                                     rule), written to OUTPUT
  groups DB NETS DIR [--margin UM]   split NETS into groups whose boxes do
                                     not overlap; writes DIR/group_K.nets
  def DB NETS DEF [--margin UM]      scratch DEF of one group's box
  splice DB OUTPUT NETS DEF ...      copy the routed nets of each pair of
                                     NETS and DEF into OUTPUT

The scratch DEF is that of flow/strip_route.py (the clock-pin stage's
router), with the strip narrowed to a box: from MARGIN left and below to
MARGIN right and above the group's cells and wires, widened where a macro
crosses its edge. A round's changed nets lie all over the die, and a strip
across its full width around them would be the whole die. The detailed
router on the whole database stopped on DRT-1231 at pins far from the
changed nets and left violations against the power grid (runs/eco-15).
flow/strip_route.tcl routes each box, and the splice step copies the wires
back as scripts/splice_routes.py does for one DEF.
"""

import argparse
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', 'scripts'))
import strip_route  # noqa: E402
from layout_db import read_block  # noqa: E402
from hold_nets import RELEASE_LENGTH, blocks_access, changed_cell_bins, wire_boxes  # noqa: E402
from splice_routes import encode, net_statements  # noqa: E402


def read_names(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip()]


def find_nets(block, names, path):
    nets = [strip_route.find_net(block, name) for name in names]
    missing = [name for name, net in zip(names, nets) if net is None]
    if missing:
        sys.exit(f'box_route: {len(missing)} nets of {path} are not in the database, such as {missing[0]}')
    return nets


# Box of the nets' cells and wires, MARGIN around, widened until no macro
# crosses its edge (the global router crashed on a macro outside the die)
def box_of(block, nets, margin):
    xs, ys = [], []
    for net in nets:
        if net.getWire() is not None:
            for _, x1, y1, x2, y2 in wire_boxes(net.getWire()):
                xs += [x1, x2]
                ys += [y1, y2]
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
    die = block.getDieArea()
    box = [max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
           min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin)]
    return widen(block, box)


MACROS = {}


def widen(block, box):
    if block.getName() not in MACROS:
        MACROS[block.getName()] = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros = MACROS[block.getName()]
    changed = True
    while changed:
        changed = False
        for macro in macros:
            if overlap(box, (macro.xMin(), macro.yMin(), macro.xMax(), macro.yMax())) and not (
                    box[0] <= macro.xMin() and macro.xMax() <= box[2]
                    and box[1] <= macro.yMin() and macro.yMax() <= box[3]):
                box = [min(box[0], macro.xMin()), min(box[1], macro.yMin()),
                       max(box[2], macro.xMax()), max(box[3], macro.yMax())]
                changed = True
    return box


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def release_step(args):
    _, block = read_block(args.db, 'box_route')
    names = read_names(args.nets)
    find_nets(block, names, args.nets)
    listed = set(names)
    bins = changed_cell_bins(block, args.changes)
    released = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or net.getName() in listed or wire is None:
            continue
        if net.getSigType() == 'CLOCK' or net.getNonDefaultRule() is not None or wire.getLength() > RELEASE_LENGTH:
            continue
        if blocks_access(wire_boxes(wire), bins):
            released.append(net.getName())
    with open(args.output, 'w') as out:
        out.write(''.join(name + '\n' for name in names + sorted(released)))
    print(f'box_route: {len(names)} nets to route and {len(released)} released beside new or resized cells')


def groups_step(args):
    _, block = read_block(args.db, 'box_route')
    names = read_names(args.nets)
    nets = find_nets(block, names, args.nets)
    margin = int(args.margin * block.getDbUnitsPerMicron())
    # Start with a group a net, then merge groups whose boxes overlap until
    # none do; a merged group's box is taken again from all its nets.
    groups = [([net], box_of(block, [net], margin)) for net in nets]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if overlap(groups[i][1], groups[j][1]):
                    members = groups[i][0] + groups[j][0]
                    groups[i] = (members, box_of(block, members, margin))
                    del groups[j]
                    merged = True
                    break
            if merged:
                break
    os.makedirs(args.dir, exist_ok=True)
    unit = block.getDbUnitsPerMicron()
    groups.sort(key=lambda group: (group[1][1], group[1][0]))
    for index, (members, box) in enumerate(groups, 1):
        with open(os.path.join(args.dir, f'group_{index}.nets'), 'w') as out:
            out.write(''.join(net.getName() + '\n' for net in members))
        print(f'box_route: group {index}, {len(members)} nets, box '
              + ' '.join(f'{value / unit:.3f}' for value in box) + ' um, '
              + f'{(box[2] - box[0]) / unit:.1f} x {(box[3] - box[1]) / unit:.1f} um')
    print(f'box_route: {len(names)} nets in {len(groups)} groups')


def def_step(args):
    # flow/strip_route.py with its strip replaced by the group's box
    strip_route.strip_of = lambda block, nets, margin: tuple(box_of(block, nets, margin))
    sys.argv = ['strip_route.py', args.db, args.nets, args.def_file, '--margin', str(args.margin)]
    strip_route.main()
    clip_rows(args.def_file)


# flow/strip_route.py keeps the rows that cross its strip, which spans the
# die's width. Rows are cut here to the box, in whole sites.
def clip_rows(def_file):
    with open(def_file) as text:
        lines = text.readlines()
    area = next(line for line in lines if line.startswith('DIEAREA'))
    values = [int(value) for value in area.replace('(', ' ').replace(')', ' ').split()[1:5]]
    x1, x2 = values[0], values[2]
    kept = []
    cut = dropped = 0
    for line in lines:
        words = line.split()
        if not words or words[0] != 'ROW':
            kept.append(line)
            continue
        if len(words) != 14 or words[6] != 'DO' or words[8] != 'BY' or words[9] != '1' or words[10] != 'STEP':
            sys.exit(f'box_route: unread row in {def_file}: {line.strip()}')
        x, count, step = int(words[3]), int(words[7]), int(words[11])
        start = x if x >= x1 else x + -(-(x1 - x) // step) * step
        end = min(x + count * step, x2)
        sites = (end - start) // step
        if sites <= 0:
            dropped += 1
            continue
        if (start, sites) != (x, count):
            cut += 1
        words[3], words[7] = str(start), str(sites)
        kept.append(' '.join(words) + '\n')
    with open(def_file, 'w') as text:
        text.writelines(kept)
    print(f'box_route: rows cut to the box {cut}, left out {dropped}')


def splice_step(args):
    if not args.pairs or len(args.pairs) % 2:
        sys.exit('box_route: splice needs pairs of NETS and DEF')
    db, block = read_block(args.db, 'box_route')
    tech = db.getTech()
    faults = []
    copied = total = 0
    for nets_file, def_file in zip(args.pairs[0::2], args.pairs[1::2]):
        names = read_names(nets_file)
        total += len(names)
        statements = net_statements(def_file, set(names))
        for name in names:
            net = block.findNet(name)
            if net is None:
                faults.append(f'{name} is not in {args.db}')
                continue
            if name not in statements:
                faults.append(f'{name} is not in {def_file}')
                continue
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            try:
                if encode(net, statements[name], tech, block) > 0:
                    copied += 1
            except ValueError as fault:
                faults.append(f'{name}: {fault}')
            # A listed net with two or more pins and no wire is an open.
            if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                faults.append(f'{name} has no wires')
    for fault in faults:
        print(f'box_route FAIL: {fault}')
    if faults:
        sys.exit(1)
    odb.write_db(db, args.output)
    print(f'box_route: {copied} of {total} nets copied from {len(args.pairs) // 2} boxes into {args.output}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('release')
    step.add_argument('db')
    step.add_argument('nets')
    step.add_argument('changes', help='changed cells, one a line: name, master before, master after')
    step.add_argument('output')
    step = steps.add_parser('groups')
    step.add_argument('db')
    step.add_argument('nets')
    step.add_argument('dir')
    step.add_argument('--margin', type=float, default=3.0, help='um around the nets')
    step = steps.add_parser('def')
    step.add_argument('db')
    step.add_argument('nets')
    step.add_argument('def_file')
    step.add_argument('--margin', type=float, default=3.0, help='um around the nets')
    step = steps.add_parser('splice')
    step.add_argument('db')
    step.add_argument('output')
    step.add_argument('pairs', nargs='*', help='NETS DEF, NETS DEF, ...')
    args = parser.parse_args()
    {'release': release_step, 'groups': groups_step, 'def': def_step, 'splice': splice_step}[args.step](args)


if __name__ == '__main__':
    main()
