#!/usr/bin/env python3
"""Writes a copy of an MLSD netlist with one scan fault, for the negative scan shift check.

Run as: python3 tests/scan/break_chain.py swap|cut|hold-se GOOD.v BAD.v
"""

import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r'^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
SYNC_FIRST_STAGE = re.compile(r'_sync\.stage1(\[\d+\])?(\$|$)')


def scan_flops(text):
    flops = []
    for match in SCAN_FLOP.finditer(text):
        # Nets keep their text as written: an escaped name ends in a space.
        pins = dict(CONNECTION.findall(match.group(3)))
        if SYNC_FIRST_STAGE.search(match.group(2).replace('\\', '')):
            continue
        if {'SI', 'SE', 'QN'} <= pins.keys():
            flops.append((match, pins))
    return flops


def reconnect(text, match, pin, net):
    """The instance of match with pin moved to net, as a whole-text edit."""
    body, count = re.subn(rf'\.{pin}\([^()]*\)', lambda _: f'.{pin}({net})', match.group(0))
    if count != 1:
        sys.exit(f'break_chain: {match.group(2)} has {count} {pin} pins')
    return match.start(), match.end(), body


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('swap', 'cut', 'hold-se'):
        sys.exit(__doc__)
    mode, good, bad = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = good.read_text()
    flops = scan_flops(text)
    if not flops:
        sys.exit(f'break_chain: no scan flop in {good}')

    # The middle flop of the list sits on some chain, away from its ends.
    middle = len(flops) // 2
    edits = []
    if mode == 'swap':
        # Two neighbours trade SI nets, so the second shifts into itself and drops off its chain.
        by_output = {pins['QN'].strip(): (match, pins) for match, pins in flops}
        for match, pins in flops[middle:] + flops[:middle]:
            previous = by_output.get(pins['SI'].strip())
            if previous is not None and previous[0] is not match:
                edits.append(reconnect(text, match, 'SI', previous[1]['SI']))
                edits.append(reconnect(text, previous[0], 'SI', pins['SI']))
                print(f'swapped the SI nets of {match.group(2)} and {previous[0].group(2)}')
                break
        else:
            sys.exit('break_chain: no flop takes SI straight from another flop')
    else:
        # A cut SI breaks the chain; a low SE still traces but loads D instead of shifting.
        match, pins = flops[middle]
        pin = 'SI' if mode == 'cut' else 'SE'
        edits.append(reconnect(text, match, pin, "1'b0"))
        print(f'tied {pin} of {match.group(2)} low')

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text)


if __name__ == '__main__':
    main()
