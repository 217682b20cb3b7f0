"""Compare the global-route estimate with the routed parasitics.

Reads the nets.tsv and endpoints.tsv that flow/estimate_error.tcl wrote for
a global-routed database (ESTIMATE) and for its detailed route with
extracted parasitics (ROUTED), and prints by fanout and span how much the
routed load slews exceed the estimate, and how much worse hold and setup
slack read once routed.

    python3 flow/estimate_error.py ESTIMATE_DIR ROUTED_DIR
"""
import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = {}
    header = None
    with open(path) as table:
        for line in table:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise SystemExit(f'estimate_error FAIL: {path}: cannot parse line {line!r}')
            rows[fields[0]] = dict(zip(header[1:], fields[1:]))
    if header is None:
        raise SystemExit(f'estimate_error FAIL: {path} has no header')
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


FANOUT_BINS = [(2, 7), (8, 15), (16, 23), (24, 31), (32, 47), (48, 63), (64, 95), (96, 10**6)]
NEAR_BINS = [(2, 7), (8, 15), (16, 23), (24, 31), (32, 39), (40, 47), (48, 63), (64, 10**6)]
SPAN_BINS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 10**6)]


def ratio_table(pairs, title, bins, chosen_by, upper, count_over, name_worst):
    """One row a bin: nets, median, the upper percentile and the largest
    ratio of routed to estimated slew, the count over 1.15 and the worst net."""
    head = f'{title:>10} {"nets":>7} {"median":>7} {"p" + str(round(upper * 100)):>7} {"max":>7}'
    print(head + (f' {"over 1.15":>9}' if count_over else '') + ('  worst net' if name_worst else ''))
    for low, high in bins:
        chosen = [pair for pair in pairs if chosen_by(pair, low, high)]
        if not chosen:
            continue
        ratios = [pair[3] / pair[2] for pair in chosen]
        label = f'{low}-{high}' if high < 10**6 else f'{low}+'
        line = (f'{label:>10} {len(chosen):7d} {percentile(ratios, 0.5):7.3f} {percentile(ratios, upper):7.3f} '
                f'{max(ratios):7.3f}')
        if count_over:
            line += f' {sum(ratio > 1.15 for ratio in ratios):9d}'
        if name_worst:
            worst = max(chosen, key=lambda pair: pair[3] / pair[2])
            line += (f'  {worst[5]} ({worst[0]} loads, {worst[1]:.0f} um, {worst[4]}, '
                     f'{worst[2]:.0f} -> {worst[3]:.0f} ps)')
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('estimate', type=Path)
    parser.add_argument('routed', type=Path)
    parser.add_argument('--slew-floor', type=float, default=20.0,
                        help='ratios only for nets whose estimated slew is at least this, ps')
    parser.add_argument('--near', type=float, default=150.0,
                        help='estimated slew of the nets near the limit, ps')
    args = parser.parse_args()

    estimated = read_table(args.estimate / 'nets.tsv')
    routed = read_table(args.routed / 'nets.tsv')
    pairs = []
    constants = []
    for name, figures in estimated.items():
        if name not in routed:
            continue
        slew_estimate = float(figures['slew_ps'])
        slew_routed = float(routed[name]['slew_ps'])
        if slew_estimate < args.slew_floor:
            continue
        if figures['driver'].startswith('TIE'):
            # Constant nets do not switch; their slew is not timed.
            constants.append((name, int(figures['fanout']), figures['driver'], slew_routed))
            continue
        pairs.append((int(figures['fanout']), float(figures['span_um']), slew_estimate, slew_routed,
                      figures['driver'], name))
    if not pairs:
        raise SystemExit('estimate_error FAIL: no net in both tables')
    print(f'nets in both tables with an estimated slew of {args.slew_floor:.0f} ps or more: {len(pairs)}, '
          f'besides {len(constants)} nets of tie cells, which are left out')

    print('\nrouted / estimated worst load slew, by fanout')
    ratio_table(pairs, 'fanout', FANOUT_BINS, lambda pair, low, high: low <= pair[0] <= high, 0.99, True, True)
    print(f'\nthe same for nets whose estimated slew is {args.near:.0f} ps or more')
    ratio_table(pairs, 'fanout', NEAR_BINS, lambda pair, low, high: low <= pair[0] <= high and pair[2] >= args.near,
                0.9, False, True)
    print('\nrouted / estimated worst load slew, by span of the pins')
    ratio_table(pairs, 'span um', SPAN_BINS, lambda pair, low, high: low <= pair[1] < high, 0.99, True, False)

    print('\nnets whose routed slew is over 200 ps')
    for pair in sorted(pairs, key=lambda pair: -pair[3]):
        if pair[3] <= 200:
            break
        print(f'  {pair[5]}: {pair[0]} loads, {pair[1]:.0f} um, {pair[4]}, estimate {pair[2]:.1f}, routed {pair[3]:.1f} ps')

    estimate_ends = read_table(args.estimate / 'endpoints.tsv')
    routed_ends = read_table(args.routed / 'endpoints.tsv')
    for kind, column in (('hold', 'hold_ps'), ('setup', 'setup_ps')):
        losses = []
        for pin, figures in estimate_ends.items():
            if pin in routed_ends and figures[column] != '-' and routed_ends[pin][column] != '-':
                losses.append((float(figures[column]) - float(routed_ends[pin][column]), pin,
                               float(figures[column]), float(routed_ends[pin][column])))
        if not losses:
            raise SystemExit(f'estimate_error FAIL: no endpoint with {kind} slack in both tables')
        values = [loss[0] for loss in losses]
        worst = max(losses)
        print(f'\n{kind} slack lost from estimate to route over {len(losses)} endpoints near the limit: '
              f'median {percentile(values, 0.5):.1f}, p99 {percentile(values, 0.99):.1f}, '
              f'p99.9 {percentile(values, 0.999):.1f}, max {worst[0]:.1f} ps ({worst[1]}: {worst[2]:.1f} -> {worst[3]:.1f})')
        print(f'  routed {kind} slack: worst {min(loss[3] for loss in losses):.1f} ps; '
              f'under 0: {sum(loss[3] < 0 for loss in losses)}')
        for cap in (15, 25):
            near = [loss for loss in losses if loss[2] < cap]
            if near:
                worst_near = max(near)
                print(f'  endpoints under {cap} ps on the estimate: {len(near)}, loss p99.9 '
                      f'{percentile([loss[0] for loss in near], 0.999):.1f}, max {worst_near[0]:.1f} ps '
                      f'({worst_near[1]}: {worst_near[2]:.1f} -> {worst_near[3]:.1f})')


if __name__ == '__main__':
    sys.exit(main())
