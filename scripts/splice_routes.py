"""Copy the wires of an ECO's changed nets from the scratch router's DEF into the database.

Run as: openroad -python -no_init -exit scripts/splice_routes.py DB NETS DEF OUTPUT
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_block  # noqa: E402

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


# Statements of the listed nets in the NETS section, as one string each
def net_statements(def_file, names):
    statements = {}
    in_nets = False
    current = None
    with open(def_file) as lines:
        for line in lines:
            if not in_nets:
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            if current is None:
                words = line.split()
                if len(words) > 1 and words[0] == '-' and words[1] in names:
                    current = [words[1], [line]]
                else:
                    continue
            else:
                current[1].append(line)
            if line.rstrip().endswith(';'):
                statements[current[0]] = ' '.join(current[1])
                current = None
    return statements


def tokens(text):
    return re.findall(r'\([^)]*\)|[^\s()]+', text)


# One net's routing statement, in the order that DEF gives it, into the
# wire encoder: each NEW starts a path, points follow, and a via moves the
# path to its other layer.
def encode(net, statement, tech, block):
    if '+ NONDEFAULTRULE' in statement or 'TAPER' in statement:
        raise ValueError('non-default rule or taper on a changed net')
    routing = statement.split('+ ROUTED', 1)
    if len(routing) != 2:
        return 0
    items = tokens(routing[1].rsplit(';', 1)[0])
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    index = 0
    paths = 0
    expect_layer = True
    while index < len(items):
        item = items[index]
        index += 1
        if expect_layer:
            layer = tech.findLayer(item)
            if layer is None:
                raise ValueError(f'unknown layer {item}')
            encoder.newPath(layer, 'ROUTED')
            paths += 1
            expect_layer = False
        elif item == 'NEW':
            expect_layer = True
        elif item.startswith('('):
            match = POINT.fullmatch(item)
            if match is None:
                raise ValueError(f'bad point {item}')
            x = x if match.group(1) == '*' else int(match.group(1))
            y = y if match.group(2) == '*' else int(match.group(2))
            if match.group(3) is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, int(match.group(3)), 0)
        elif item == 'RECT':
            match = re.fullmatch(r'\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', items[index])
            if match is None:
                raise ValueError(f'bad rectangle {items[index]}')
            encoder.addRect(*(int(value) for value in match.groups()))
            index += 1
        elif tech.findVia(item) is not None:
            encoder.addTechVia(tech.findVia(item))
        elif block.findVia(item) is not None:
            encoder.addVia(block.findVia(item))
        else:
            raise ValueError(f'unknown token {item}')
    encoder.end()
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('db')
    parser.add_argument('nets', help='nets to copy, one a line')
    parser.add_argument('def_file', help='DEF written by the router of flow/strip_route.tcl')
    parser.add_argument('output')
    args = parser.parse_args()

    db, block = read_block(args.db, 'splice_routes')
    tech = db.getTech()
    with open(args.nets) as lines:
        names = [line.strip() for line in lines if line.strip()]
    statements = net_statements(args.def_file, set(names))

    faults = []
    copied = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            faults.append(f'{name} is not in {args.db}')
            continue
        if name not in statements:
            faults.append(f'{name} is not in {args.def_file}')
            continue
        # Nets released beside changed cells still have their old wires here.
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        try:
            if encode(net, statements[name], tech, block) > 0:
                copied += 1
        except ValueError as fault:
            faults.append(f'{name}: {fault}')

    # A changed net with two or more pins and no wire is an open.
    for name in names:
        net = block.findNet(name)
        if net is not None and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            faults.append(f'{name} has no wires')
    for fault in faults:
        print(f'splice_routes FAIL: {fault}')
    if faults:
        sys.exit(1)
    odb.write_db(db, args.output)
    print(f'splice_routes: {copied} of {len(names)} nets copied from {args.def_file} into {args.output}')


if __name__ == '__main__':
    main()
