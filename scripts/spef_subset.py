"""Copy of a SPEF file with its header, name map and ports and only the listed nets.

Run as: python3 scripts/spef_subset.py SPEF NETS OUTPUT
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('spef')
    parser.add_argument('nets', help='nets to copy, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.nets) as lines:
        wanted = {line.strip().replace('\\', '') for line in lines if line.strip()}

    # The name map comes before the nets, so each net's index is known by
    # the time its *D_NET line is read. Names are compared without their
    # backslash escapes.
    indices = set()
    found = 0
    with open(args.spef) as spef, open(args.output, 'w') as out:
        section = 'header'
        copying = False
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = 'nets'
                copying = line.split()[1] in indices
                if copying:
                    found += 1
            if section == 'map':
                words = line.split()
                if len(words) == 2 and words[1].replace('\\', '') in wanted:
                    indices.add(words[0])
                out.write(line)
            elif section == 'nets':
                if copying:
                    out.write(line)
                    if line.startswith('*END'):
                        copying = False
            else:
                out.write(line)

    print(f'spef_subset: {found} of {len(wanted)} nets copied')
    if found != len(wanted):
        sys.exit(f'spef_subset: {len(wanted) - found} listed nets are not in {args.spef}')


if __name__ == '__main__':
    main()
