"""Cells, flops and area of each unit of the flat synthesized netlist."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

CELL_AREA = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for name, area in CELL_AREA.findall(handle.read()):
                areas[name] = float(area)
    return areas


def unit_of(instance):
    # The unit is the instance path up to its first u_ component.
    path = instance.lstrip('\\').split('.')
    for depth, part in enumerate(path[:-1]):
        if part.startswith('u_'):
            return '.'.join(path[:depth + 1])
    return 'top'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('report')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()
    body = text[text.index(');') + 2:]

    units = defaultdict(lambda: defaultdict(float))
    for master, name in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        if master not in areas:
            sys.exit(f'unit_report: no Liberty area for {master} ({name})')
        unit = units[unit_of(name)]
        if master.startswith('fakeregfile'):
            unit['macros'] += 1
            unit['macro_area'] += areas[master]
            continue
        unit['cells'] += 1
        unit['area'] += areas[master]
        if master.startswith(('DFF', 'SDF')):
            unit['flops'] += 1
        if master.endswith('_SL'):
            unit['slvt'] += 1

    if not units:
        sys.exit('unit_report: no instances found')
    total = defaultdict(float)
    engines = defaultdict(float)
    for name, unit in units.items():
        for key, value in unit.items():
            total[key] += value
            if name.endswith('.u_engine'):
                engines[key] += value

    columns = ('cells', 'flops', 'area', 'slvt', 'macros', 'macro_area')
    lines = [f"{'unit':<28}{'cells':>8}{'flops':>8}{'area_um2':>11}{'slvt':>7}{'macros':>8}{'macro_um2':>11}"]

    def row(label, unit):
        values = [unit[key] for key in columns]
        return (f'{label:<28}{values[0]:>8.0f}{values[1]:>8.0f}{values[2]:>11.1f}'
                f'{values[3]:>7.0f}{values[4]:>8.0f}{values[5]:>11.1f}')

    for name in sorted(units):
        lines.append(row(name, units[name]))
    lines.append(row('engines (all)', engines))
    lines.append(row('total', total))
    share = 100 * total['slvt'] / total['cells']
    lines.append(f'SLVT share {share:.1f}% of {total["cells"]:.0f} cells')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-3:]))


if __name__ == '__main__':
    main()
