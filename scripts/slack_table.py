#!/usr/bin/env python3
# ------------------------------------------------------------------
# slack_table.py    Setup and hold by mode and corner, two runs
# ------------------------------------------------------------------
"""Run as python3 scripts/slack_table.py BEFORE/report.json AFTER/report.json.

Prints the sign-off's setup and hold slack of every mode and corner of
two runs side by side, as a table for a run record.
"""

import json
import re
import sys


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report['checks']['slack']['items']:
        kind, mode, corner = item['name'].split('/')
        if kind in ('setup', 'hold'):
            match = re.match(r'(-?[\d.]+) ns', item['text'])
            if not match:
                raise SystemExit(f'slack_table: cannot read "{item["text"]}" in {path}')
            found[(mode, corner, kind)] = float(match.group(1))
    if not found:
        raise SystemExit(f'slack_table: no slack items in {path}')
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before, after = slacks(sys.argv[1]), slacks(sys.argv[2])
    keys = sorted({(mode, corner) for mode, corner, _ in before})
    rule = '======== ================ ========== ========== ========== =========='
    print(rule)
    print('Mode     Corner           Setup      Setup      Hold       Hold')
    print('                          before     after      before     after')
    print(rule)
    for mode, corner in keys:
        cells = [before.get((mode, corner, 'setup')), after.get((mode, corner, 'setup')),
                 before.get((mode, corner, 'hold')), after.get((mode, corner, 'hold'))]
        print(f'{mode:<8} {corner:<16} ' + ' '.join(f'{value:+10.3f}' if value is not None else f'{"n/r":>10}'
                                                    for value in cells))
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())
