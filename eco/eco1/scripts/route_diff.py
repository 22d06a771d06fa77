#!/usr/bin/env python3
# ------------------------------------------------------------------
# route_diff.py    Nets whose wiring an ECO changed, by layer
# ------------------------------------------------------------------
"""Run as python3 scripts/route_diff.py START.def FINAL.def.

Compares the routed wiring of every net in the NETS sections of two
DEF files and prints how many nets differ, how many are new or gone,
and on which layers the changed nets have wires before or after.
"""

import argparse
import re
import sys
from collections import Counter

LAYER = re.compile(r'(?:ROUTED|NEW)\s+(\w+)')


def nets(path):
    text = open(path).read()
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise SystemExit(f'route_diff: no NETS section in {path}')
    found = {}
    for item in section.group(1).split(';'):
        words = item.split()
        if len(words) < 2 or words[0] != '-':
            continue
        wiring = item[item.index('+ ROUTED'):] if '+ ROUTED' in item else ''
        found[words[1]] = ' '.join(wiring.split())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('start')
    parser.add_argument('final')
    args = parser.parse_args()
    before = nets(args.start)
    after = nets(args.final)
    changed = [name for name in before if name in after and before[name] != after[name]]
    new = [name for name in after if name not in before]
    gone = [name for name in before if name not in after]
    layers = Counter()
    for name in changed + new:
        for layer in set(LAYER.findall(after.get(name, '')) + LAYER.findall(before.get(name, ''))):
            layers[layer] += 1
    print(f'nets compared {len(before)}, wiring changed {len(changed)}, new {len(new)}, gone {len(gone)}')
    print('layers of the changed and new nets: ' + ', '.join(f'{layer} {count}' for layer, count in sorted(layers.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
