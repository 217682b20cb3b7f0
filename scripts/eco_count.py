"""Instances that the ECO changed against the base, and flops that it added.

Run as: openroad -python -threads 2 -no_init -exit scripts/eco_count.py BASE.odb ECO.odb [--list FILE]
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_block  # noqa: E402

LIMIT_PCT = 5.0

# Taps, fill and decap carry no logic, and fill is placed again after every
# round that moves a cell, so they are not counted.
PHYSICAL_ONLY = ('CORE_WELLTAP', 'CORE_SPACER', 'ENDCAP')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|R|SL)$')


def instances(block):
    cells = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(PHYSICAL_ONLY):
            continue
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms() if iterm.getNet() is not None
                            and iterm.getSigType() not in ('POWER', 'GROUND')))
        record = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isSequential(), pins)
        if master.isBlock():
            macros[inst.getName()] = record
        else:
            cells[inst.getName()] = record
    return cells, macros


def classify(base, eco):
    kinds = {'added': [], 'removed': [], 'resized': [], 'vt_swapped': [], 'moved': [], 'pin_swapped': [],
             'reconnected': []}
    for name in eco.keys() - base.keys():
        kinds['added'].append(name)
    for name in base.keys() - eco.keys():
        kinds['removed'].append(name)
    for name in base.keys() & eco.keys():
        was, now = base[name], eco[name]
        if was[0] != now[0]:
            if VT_SUFFIX.sub('', was[0]) == VT_SUFFIX.sub('', now[0]):
                kinds['vt_swapped'].append(name)
            else:
                kinds['resized'].append(name)
        if was[1:3] != now[1:3]:
            kinds['moved'].append(name)
        # Nets exchanged between pins of one cell leave its routed wires on the wrong pins.
        if was[4] != now[4] and sorted(net for _, net in was[4]) == sorted(net for _, net in now[4]):
            kinds['pin_swapped'].append(name)
        # A pin moved to another net: a flop clocked from another point of
        # the tree, or a load that a new buffer now drives.
        elif was[4] != now[4]:
            kinds['reconnected'].append(name)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--list', help='file for the changed instances, one a line with its kinds')
    args = parser.parse_args()

    base_db, base_block = read_block(args.base, 'eco_count')
    eco_db, eco_block = read_block(args.eco, 'eco_count')
    base_cells, base_macros = instances(base_block)
    eco_cells, eco_macros = instances(eco_block)
    if not base_cells:
        sys.exit(f'eco_count: no standard cells in {args.base}')

    kinds = classify(base_cells, eco_cells)
    changed = set().union(*kinds.values())
    limit = int(LIMIT_PCT / 100.0 * len(base_cells))

    # A flop is new under a new name, or where a changed cell became sequential.
    new_flops = sorted(name for name in changed if name in eco_cells and eco_cells[name][3]
                       and not (name in base_cells and base_cells[name][3]))
    base_flops = sum(1 for record in base_cells.values() if record[3])
    eco_flops = sum(1 for record in eco_cells.values() if record[3])

    # Macros are frozen where they stand.
    macro_faults = sorted(set(base_macros) ^ set(eco_macros))
    macro_faults += sorted(name for name in base_macros.keys() & eco_macros.keys()
                           if base_macros[name][:3] != eco_macros[name][:3])

    if args.list:
        with open(args.list, 'w') as out:
            for name in sorted(changed):
                labels = ' '.join(kind for kind, names in kinds.items() if name in names)
                out.write(f'{name} {labels}\n')

    print(f'base {args.base}: {len(base_cells)} standard cells, {base_flops} flops')
    print(f'eco  {args.eco}: {len(eco_cells)} standard cells, {eco_flops} flops')
    print(', '.join(f'{kind} {len(names)}' for kind, names in kinds.items()))
    faults = []
    share = 100.0 * len(changed) / len(base_cells)
    if len(changed) > limit:
        faults.append(f'{len(changed)} instances changed, over the limit of {limit}')
    if new_flops:
        faults.append(f'{len(new_flops)} flops added, such as {new_flops[0]}')
    if eco_flops > base_flops:
        faults.append(f'flop count rose from {base_flops} to {eco_flops}')
    for name in macro_faults:
        faults.append(f'macro {name} moved, added or removed')
    for fault in faults:
        print(f'eco_count FAIL: {fault}')
    verdict = 'FAIL' if faults else 'PASS'
    print(f'eco_count {verdict}: {len(changed)} of {len(base_cells)} standard cells changed, '
          f'{share:.2f}% (limit {LIMIT_PCT:.0f}%, {limit}), {len(new_flops)} flops added')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
