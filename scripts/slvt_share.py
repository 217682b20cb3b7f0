"""SLVT share of the standard cells in a database.

Run as: openroad -python -threads 2 -no_init -exit scripts/slvt_share.py DATABASE.odb
"""

import collections
import os
import re
import sys

import odb

LIMIT_PCT = 35.0
VT_NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}

# Taps, fill and decap carry no logic and are all RVT, so counting them would
# only dilute the share.
PHYSICAL_ONLY = ('CORE_WELLTAP', 'CORE_SPACER', 'ENDCAP')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: slvt_share.py DATABASE.odb')
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f'slvt_share: no database {path}')
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f'slvt_share: cannot read {path}')
    block = db.getChip().getBlock()

    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith(PHYSICAL_ONLY):
            continue
        found = re.fullmatch(r'\w+_ASAP7_75t_(L|R|SL)', master.getName())
        if not found:
            sys.exit(f'slvt_share: cannot tell the Vt of {master.getName()} ({inst.getName()})')
        counts[VT_NAMES[found.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f'slvt_share: no standard cells in {path}')
    share = 100.0 * counts['SLVT'] / total
    mix = ', '.join(f'{name} {counts[name]}' for name in VT_NAMES.values())
    print(f'standard cells {total}: {mix}')
    verdict = 'PASS' if share <= LIMIT_PCT else 'FAIL'
    print(f'slvt_share {verdict}: SLVT {counts["SLVT"]} of {total} standard cells, '
          f'{share:.1f}% (limit {LIMIT_PCT:.0f}%), {path}')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
