"""Port timing figures of a revision's Liberty views, and checks on their arcs.

Run as: python3 scripts/view_figures.py NAME_SS.lib NAME_TT.lib NAME_FF.lib

Prints, per corner, the figures of the integration notes ("Views"): clk
insertion, clk to out_* at 4 fF, in_* setup and hold, pclk to the APB
outputs at 10 fF. Fails when a functional input has no setup or no hold
arc, when a reset input lacks its setup arc, when an output has no
clock-to-output arc, or when a clock-to-output delay does not fall from SS
to TT to FF.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
CORNERS = ('SS', 'TT', 'FF')
# Held in the functional mode by case analysis, so they carry no arc
UNTIMED = ('scan_en', 'test_mode')
RESETS = ('rst_n', 'presetn')
# Unread bus bits: registers are word aligned and no writable field lies
# above bit 15 (doc/interface.rst, register map)
UNREAD = {'apb_paddr[0]', 'apb_paddr[1]'} | {f'apb_pwdata[{bit}]' for bit in range(16, 32)}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == '}':
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ':':
            end = tokens.index(';', i)
            stack[-1].attrs[token] = ' '.join(tokens[i + 2:end]).strip('"')
            i = end + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == '(':
            close = tokens.index(')', i)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1].attrs[token] = args
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ';' else close + 1
        else:
            i += 1
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(args):
    return [float(v) for arg in args for v in arg.split(',') if v.strip()]


# A table's value at one load: linear between the two nearest indices
def at_load(table, load):
    index = numbers(table.attrs.get('index_1', []))
    values = numbers(table.attrs['values'])
    if not index:
        return values[0]
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1] or k == len(index) - 2:
            lo, hi = index[k], index[k + 1]
            return values[k] + (values[k + 1] - values[k]) * (load - lo) / (hi - lo)
    return values[0]


def read_cell(path):
    with open(path) as handle:
        library = parse(handle.read())
    cells = [cell for lib in library.find('library') for cell in lib.find('cell')]
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, expected one')
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.args[0]] = group
        elif group.kind == 'bus':
            for pin in group.find('pin'):
                pins[pin.args[0]] = pin
    return pins


def arcs(pin, kind):
    return [timing for timing in pin.find('timing') if timing.attrs.get('timing_type') == kind]


def corner_figures(pins, faults, corner):
    figures = {}
    clock = pins.get('clk')
    if clock is None:
        faults.append(f'{corner}: no clk pin')
        return figures
    low = [float(numbers(t.attrs['values'])[0]) for timing in arcs(clock, 'min_clock_tree_path')
           for t in timing.groups if t.kind in ('cell_rise', 'cell_fall')]
    high = [float(numbers(t.attrs['values'])[0]) for timing in arcs(clock, 'max_clock_tree_path')
            for t in timing.groups if t.kind in ('cell_rise', 'cell_fall')]
    if not low or not high:
        faults.append(f'{corner}: clk has no clock-tree-path arcs')
    else:
        figures['clk insertion, min to max'] = (min(low), max(high))

    def output_delays(prefix, related, load):
        delays = {}
        for name, pin in pins.items():
            if not name.startswith(prefix) or pin.attrs.get('direction') != 'output':
                continue
            found = [timing for timing in arcs(pin, 'rising_edge') if timing.attrs.get('related_pin') == related]
            if not found:
                faults.append(f'{corner}: output {name} has no arc from {related}')
                continue
            delays[name] = max(at_load(t, load) for timing in found for t in timing.groups
                               if t.kind in ('cell_rise', 'cell_fall'))
        return delays

    out = output_delays('out_', 'clk', 4.0)
    apb = output_delays('apb_', 'pclk', 10.0)
    if out:
        figures['clk to out_*, 4 fF load'] = (min(out.values()), max(out.values()))
    if apb:
        figures['pclk to APB outputs, 10 fF load'] = (min(apb.values()), max(apb.values()))

    setups, holds = [], []
    for name, pin in pins.items():
        if pin.attrs.get('direction') != 'input' or pin.attrs.get('clock') == 'true':
            continue
        base = name.split('[')[0]
        if base in UNTIMED or name in UNREAD:
            if arcs(pin, 'setup_rising') or arcs(pin, 'hold_rising'):
                faults.append(f'{corner}: input {name} is untimed or unread but has an arc')
            continue
        setup = arcs(pin, 'setup_rising')
        hold = arcs(pin, 'hold_rising')
        if not setup:
            faults.append(f'{corner}: input {name} has no setup arc')
        if base not in RESETS and not hold:
            faults.append(f'{corner}: input {name} has no hold arc')
        if name.startswith('in_'):
            setups += [numbers(t.attrs['values'])[0] for timing in setup for t in timing.groups
                       if t.kind.endswith('_constraint')]
            holds += [numbers(t.attrs['values'])[0] for timing in hold for t in timing.groups
                      if t.kind.endswith('_constraint')]
    if setups:
        figures['in_* setup'] = (min(setups), max(setups))
    if holds:
        figures['in_* hold'] = (min(holds), max(holds))
    return figures, out, apb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('libs', nargs=3, help='Liberty views at SS, TT and FF, in that order')
    args = parser.parse_args()

    faults = []
    table = {}
    delays = {}
    for corner, path in zip(CORNERS, args.libs):
        try:
            pins = read_cell(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            sys.exit(f'view_figures FAIL: {path}: {error}')
        result = corner_figures(pins, faults, corner)
        if isinstance(result, dict):
            continue
        figures, out, apb = result
        table[corner] = figures
        delays[corner] = {**out, **apb}

    # Clock-to-output must fall from SS to TT to FF on every output
    if len(delays) == 3:
        for name in delays['SS']:
            ss, tt, ff = (delays[c].get(name) for c in CORNERS)
            if None in (ss, tt, ff) or not ss > tt > ff:
                faults.append(f'{name}: clock-to-output not ordered SS > TT > FF ({ss}, {tt}, {ff})')

    rows = []
    for corner in CORNERS:
        rows += list(table.get(corner, {}))
    print(f'{"figure (ps)":34s}' + ''.join(f'{c:>16s}' for c in CORNERS))
    for row in dict.fromkeys(rows):
        cells = []
        for corner in CORNERS:
            value = table.get(corner, {}).get(row)
            cells.append(f'{value[0]:.0f} to {value[1]:.0f}' if value else '--')
        print(f'{row:34s}' + ''.join(f'{cell:>16s}' for cell in cells))
    for fault in faults:
        print(f'view_figures FAIL: {fault}')
    if not table or len(table) != 3:
        print('view_figures FAIL: not every corner was read')
        sys.exit(1)
    print(f'view_figures {"FAIL" if faults else "PASS"}: {len(delays["SS"])} outputs, {len(faults)} faults')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
