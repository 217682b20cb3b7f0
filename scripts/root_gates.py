"""Root clock gates of an ECO database against the base: cell, place, pins, drive from clk and registers.

Run as: openroad -python -threads 2 -no_init -exit scripts/root_gates.py BASE.odb ECO.odb
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_block  # noqa: E402

# One gate per engine and one for the event stage and reliability
ROOT_GATES = 11
CLOCK_PORT = 'clk'
PASSING = ('BUF', 'INV')


def is_gate(inst):
    return inst.getMaster().getName().startswith('ICG')


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_input(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == 'CLK':
            return iterm.getNet()
    return None


# Cells between the clock port and a gate, port side first, or None when
# another gate or anything but a buffer or inverter lies on the way
def upstream(inst):
    chain = []
    net = clock_input(inst)
    while net is not None:
        if any(bterm.getName() == CLOCK_PORT for bterm in net.getBTerms()):
            return list(reversed(chain))
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        if is_gate(cell) or not cell.getMaster().getName().startswith(PASSING):
            return None
        chain.append(cell)
        net = next((iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()), None)
    return None


# Register and macro clock pins behind a gate, across buffers, inverters
# and the finer gates of synthesis
def registers(gate):
    found = set()
    pending = [output_net(gate)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster()
            if master.isSequential() or master.isBlock():
                found.add(f'{cell.getName()}/{iterm.getMTerm().getName()}')
            elif master.getName().startswith(PASSING) or is_gate(cell):
                pending.append(output_net(cell))
    return found


def record(inst):
    pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                        for iterm in inst.getITerms() if iterm.getNet() is not None
                        and iterm.getSigType() not in ('POWER', 'GROUND')))
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), pins)


# A root gate is a clock gate reached from the clk port through buffers
# and inverters alone.
def root_gates(block):
    gates = {}
    for inst in block.getInsts():
        if not is_gate(inst):
            continue
        chain = upstream(inst)
        if chain is None:
            continue
        gates[inst.getName()] = {
            'gate': record(inst),
            'drive': [(cell.getName(),) + record(cell) for cell in chain],
            'registers': registers(inst),
        }
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('eco')
    args = parser.parse_args()

    _base_db, base_block = read_block(args.base, 'root_gates')
    base = root_gates(base_block)
    _eco_db, eco_block = read_block(args.eco, 'root_gates')
    eco = root_gates(eco_block)

    faults = []
    if len(base) != ROOT_GATES:
        faults.append(f'the base has {len(base)} root clock gates, not {ROOT_GATES}')
    if sorted(base) != sorted(eco):
        faults.append(f'root clock gates differ: base only {sorted(set(base) - set(eco))}, '
                      f'ECO only {sorted(set(eco) - set(base))}')
    for name in sorted(set(base) & set(eco)):
        for key in ('gate', 'drive', 'registers'):
            if base[name][key] == eco[name][key]:
                continue
            if key == 'registers':
                lost = sorted(base[name][key] - eco[name][key])
                gained = sorted(eco[name][key] - base[name][key])
                faults.append(f'{name}: registers lost {len(lost)} {lost[:3]}, gained {len(gained)} {gained[:3]}')
            else:
                faults.append(f'{name}: {key} differs, base {base[name][key]}, ECO {eco[name][key]}')

    for name in sorted(base):
        gate = base[name]
        print(f'{name}: {gate["gate"][0]} at {gate["gate"][1]}, {len(gate["drive"])} cells from {CLOCK_PORT}, '
              f'{len(gate["registers"])} register clock pins')
    for fault in faults:
        print(f'root_gates FAIL: {fault}')
    if faults:
        sys.exit(1)
    print(f'root_gates PASS: {len(base)} root clock gates with their drive from {CLOCK_PORT} and their registers '
          f'unchanged, {args.eco} against {args.base}')


if __name__ == '__main__':
    main()
