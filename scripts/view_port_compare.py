"""Compares a revision's Liberty view with its netlist and parasitics, port by port.

Run as: python3 scripts/view_port_compare.py CORNER MODEL.log NETLIST.log

The logs are scripts/view_port_timing.tcl's output for the two forms of one
revision at one corner. Prints, for the in_* and the out_* ports, the worst
setup and hold slack of each form and the spread of the difference (model
less netlist; positive where the Liberty view is optimistic). Fails on a log
without port lines, a line it can't read, or ports that the two logs don't
share. It judges no difference: the figures are for the integration notes.
"""

import statistics
import sys


def read_ports(path):
    ports = {}
    with open(path) as log:
        for line in log:
            if not line.startswith('port '):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f'view_port_compare FAIL: {path}: unread line: {line.strip()}')
            try:
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
            except ValueError:
                raise SystemExit(f'view_port_compare FAIL: {path}: unread line: {line.strip()}')
    if not ports:
        raise SystemExit(f'view_port_compare FAIL: {path}: no port lines')
    return ports


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    corner, model_log, netlist_log = sys.argv[1:]
    model = read_ports(model_log)
    netlist = read_ports(netlist_log)
    if set(model) != set(netlist):
        only = sorted(set(model) ^ set(netlist))
        raise SystemExit(f'view_port_compare FAIL: the logs differ in ports: {" ".join(only[:5])}')
    print(f'{corner:6} {"ports":10} {"check":6} {"worst, model":>13} {"worst, netlist":>15} '
          f'{"model - netlist, min to max (mean)":>36}')
    for prefix in ('in_', 'out_'):
        names = [name for name in model if name.startswith(prefix)]
        if not names:
            raise SystemExit(f'view_port_compare FAIL: no {prefix}* port')
        for index, check in ((0, 'setup'), (1, 'hold')):
            differences = [model[name][index] - netlist[name][index] for name in names]
            worst_model = min(model[name][index] for name in names)
            worst_netlist = min(netlist[name][index] for name in names)
            spread = (f'{min(differences):.1f} to {max(differences):.1f} '
                      f'({statistics.mean(differences):.1f})')
            print(f'{corner:6} {prefix + "* (" + str(len(names)) + ")":10} {check:6} '
                  f'{worst_model:13.1f} {worst_netlist:15.1f} {spread:>36}')


if __name__ == '__main__':
    main()
