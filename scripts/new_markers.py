"""New router-rule markers after a strip route, and the nets to route again with them.

Run as: python3 scripts/new_markers.py BEFORE.rpt AFTER.rpt NETS --release OUT

BEFORE and AFTER are reports of drt::check_drc in the same box
(flow/clock_markers.tcl), on the database before the clock-pin stage and
after its strip route. A marker in AFTER that is not in BEFORE, by rule,
sources and box, is new. Each new marker's nets that are not in NETS are
written to OUT, to be routed again together with NETS.

Exit status: 0 with no new marker; 2 with new markers and nets written to
OUT; 1 with new markers that name no net outside NETS, or on a report that
cannot be read.
"""

import argparse
import re
import sys

BBOX = re.compile(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$')


def read_markers(path):
    markers = []
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith('violation type:'):
                if current is not None:
                    raise ValueError(f'{path}:{number}: a marker without a box')
                current = {'rule': text.split(':', 1)[1].strip(), 'sources': ()}
            elif text.startswith('srcs:') and current is not None:
                current['sources'] = tuple(sorted(text.split(':', 1)[1].split()))
            elif text.startswith('bbox') and current is not None:
                match = BBOX.match(text)
                if match is None:
                    raise ValueError(f'{path}:{number}: unread box: {text}')
                current['box'] = match.groups()
                markers.append((current['rule'], current['sources'], current['box']))
                current = None
            else:
                raise ValueError(f'{path}:{number}: unread line: {text}')
    if current is not None:
        raise ValueError(f'{path}: the last marker has no box')
    return markers


def net_name(source):
    # Sources are written as net:NAME, inst:NAME or obs:NAME.
    kind, _, name = source.partition(':')
    return name if kind == 'net' else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', help='nets routed again, one a line')
    parser.add_argument('--release', required=True, help='file for the nets to route again with them')
    args = parser.parse_args()

    try:
        before = set(read_markers(args.before))
        after = read_markers(args.after)
    except (OSError, ValueError) as fault:
        print(f'new_markers FAIL: {fault}')
        return 1
    with open(args.nets) as lines:
        routed = {line.strip() for line in lines if line.strip()}

    new = [marker for marker in after if marker not in before]
    release = set()
    for rule, sources, box in new:
        print(f'new marker: {rule} on {box[4]} at {box[0]} {box[1]} to {box[2]} {box[3]} um: {" ".join(sources)}')
        for source in sources:
            name = net_name(source)
            if name is not None and name not in routed:
                release.add(name)
    with open(args.release, 'w') as out:
        out.write(''.join(name + '\n' for name in sorted(release)))
    print(f'new_markers: {len(before)} markers before, {len(after)} after, {len(new)} new, '
          f'{len(release)} nets to route again with the {len(routed)} listed')
    if not new:
        return 0
    if not release:
        print('new_markers FAIL: the new markers name no net outside the list')
        return 1
    return 2


if __name__ == '__main__':
    sys.exit(main())
