"""Compare two databases of one stage by content: instances, masters,
places, net connections, routed wires and global-route guides, not file
bytes.

Run as: openroad -python -threads 2 -no_init -exit scripts/compare_db.py A.odb B.odb

Prints the counts of each kind of difference with a few examples, and exits
with 1 when the databases differ, as cmp does.
"""
import hashlib
import sys

import odb
from openroad import Tech

EXAMPLES = 5


def wire_digest(net):
    """A digest of the net's wire encoding (opcodes and data), or None without wires."""
    wire = net.getWire()
    if wire is None:
        return None
    entries = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.count())]
    return hashlib.sha1(repr(entries).encode()).hexdigest()


def guide_digest(net):
    """A digest of the net's global-route guides, or None without guides."""
    boxes = sorted((guide.getLayer().getName(), guide.getBox().xMin(), guide.getBox().yMin(),
                    guide.getBox().xMax(), guide.getBox().yMax()) for guide in net.getGuides())
    return hashlib.sha1(repr(boxes).encode()).hexdigest() if boxes else None


def load(tech, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    instances = {}
    for inst in block.getInsts():
        instances[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                     inst.getPlacementStatus())
    nets = {}
    wires = {}
    guides = {}
    for net in block.getNets():
        pins = sorted(f'{iterm.getInst().getName()}/{iterm.getMTerm().getName()}' for iterm in net.getITerms())
        pins += sorted(f'port {bterm.getName()}' for bterm in net.getBTerms())
        nets[net.getName()] = tuple(pins)
        if not net.isSpecial():
            wires[net.getName()] = wire_digest(net)
            guides[net.getName()] = guide_digest(net)
    return database, instances, nets, wires, guides


def report(label, names, describe):
    names = sorted(names)
    print(f'{label}: {len(names)}')
    for name in names[:EXAMPLES]:
        print(f'  {describe(name)}')
    return len(names)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_db.py A.odb B.odb')
    tech = Tech()
    _, inst_a, nets_a, wires_a, guides_a = load(tech, sys.argv[1])
    _, inst_b, nets_b, wires_b, guides_b = load(tech, sys.argv[2])
    print(f'A {sys.argv[1]}: {len(inst_a)} instances, {len(nets_a)} nets')
    print(f'B {sys.argv[2]}: {len(inst_b)} instances, {len(nets_b)} nets')
    common = inst_a.keys() & inst_b.keys()
    differences = 0
    differences += report('instances only in A', inst_a.keys() - inst_b.keys(), lambda name: f'{name} {inst_a[name][0]}')
    differences += report('instances only in B', inst_b.keys() - inst_a.keys(), lambda name: f'{name} {inst_b[name][0]}')
    differences += report('instances with another master', [name for name in common if inst_a[name][0] != inst_b[name][0]],
                          lambda name: f'{name}: {inst_a[name][0]} / {inst_b[name][0]}')
    differences += report('instances placed elsewhere or turned',
                          [name for name in common if inst_a[name][1:3] != inst_b[name][1:3]],
                          lambda name: f'{name}: {inst_a[name][1]} {inst_a[name][2]} / {inst_b[name][1]} {inst_b[name][2]}')
    common_nets = nets_a.keys() & nets_b.keys()
    differences += report('nets only in A', nets_a.keys() - nets_b.keys(), lambda name: name)
    differences += report('nets only in B', nets_b.keys() - nets_a.keys(), lambda name: name)
    differences += report('nets with other pins', [name for name in common_nets if nets_a[name] != nets_b[name]],
                          lambda name: f'{name}: {len(nets_a[name])} / {len(nets_b[name])} pins')
    common_wires = wires_a.keys() & wires_b.keys()
    differences += report('nets with other wires', [name for name in common_wires if wires_a[name] != wires_b[name]],
                          lambda name: f'{name}: {"none" if wires_a[name] is None else "wired"} / '
                                       f'{"none" if wires_b[name] is None else "wired"}')
    differences += report('nets with other global-route guides',
                          [name for name in common_wires if guides_a[name] != guides_b[name]],
                          lambda name: f'{name}: {"none" if guides_a[name] is None else "guided"} / '
                                       f'{"none" if guides_b[name] is None else "guided"}')
    if differences:
        print(f'compare_db: the databases differ ({differences} differences)')
        return 1
    print('compare_db: the databases are the same in instances, masters, places, connections, wires and guides')
    return 0


if __name__ == '__main__':
    sys.exit(main())
