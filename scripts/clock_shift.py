#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_shift.py    Clock arrival of every sink before and after an ECO
# ------------------------------------------------------------------
"""Run as python3 scripts/clock_shift.py BEFORE.tsv AFTER.tsv --limit NS.

Each file lists every clock sink with its early and late arrival, as
clock_report.tcl writes it with SINKS set. Every sink of BEFORE must be
in AFTER with both arrivals within the limit. Sinks only in AFTER are
the ECO's own and are listed. The exit code is non-zero on a sink over
the limit or missing, and on a line that cannot be read.
"""

import argparse
import sys
import tempfile


class Failure(Exception):
    pass


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            words = line.rstrip('\n').split('\t')
            if len(words) != 4:
                raise Failure(f'{path}:{number}: cannot read "{line.strip()}"')
            clock, pin, early, late = words
            arrivals[(clock, pin)] = (float(early), float(late))
    if not arrivals:
        raise Failure(f'{path}: no sinks')
    return arrivals


def compare(before, after, limit):
    missing = sorted(key for key in before if key not in after)
    added = sorted(key for key in after if key not in before)
    shifts = []
    for key, (early, late) in before.items():
        if key in after:
            new_early, new_late = after[key]
            shifts.append((max(abs(new_early - early), abs(new_late - late)), new_late - late, key))
    shifts.sort(reverse=True)
    over = [entry for entry in shifts if entry[0] > limit]
    return missing, added, shifts, over


def main_check(args):
    before = read(args.before)
    after = read(args.after)
    missing, added, shifts, over = compare(before, after, args.limit)
    lines = [f'sinks compared {len(shifts)}, limit {args.limit * 1000:.1f} ps',
             f'largest shift {shifts[0][0] * 1000:.1f} ps' if shifts else 'largest shift none',
             f'sinks over the limit {len(over)}', f'sinks missing after {len(missing)}',
             f'new sinks {len(added)}']
    late = sorted(entry[1] for entry in shifts)
    if late:
        lines.append(f'late arrival change from {late[0] * 1000:+.1f} to {late[-1] * 1000:+.1f} ps, '
                     f'median {late[len(late) // 2] * 1000:+.1f} ps')
    for shift, change, (clock, pin) in shifts[:args.show]:
        lines.append(f'  {shift * 1000:6.1f} ps  {clock} {pin}')
    for clock, pin in missing[:args.show]:
        lines.append(f'  missing {clock} {pin}')
    for clock, pin in added:
        lines.append(f'  new {clock} {pin}')
    verdict = 'PASS' if not over and not missing else 'FAIL'
    lines.append(f'{verdict} clock shift: {len(over)} sinks over {args.limit * 1000:.1f} ps, {len(missing)} missing')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 0 if verdict == 'PASS' else 1


def self_test():
    """A shift over the limit and a missing sink must fail; equal files
    must pass."""
    good = '# clock\tpin\tearly_ns\tlate_ns\nclk\ta/CLK\t1.0000\t1.1000\nclk\tb/CLK\t1.2000\t1.3000\n'
    shifted = good.replace('1.3000', '1.3300')
    short = '# clock\tpin\tearly_ns\tlate_ns\nclk\ta/CLK\t1.0000\t1.1000\n'
    results = []
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, text in (('good', good), ('shifted', shifted), ('short', short)):
            paths[name] = f'{folder}/{name}.tsv'
            with open(paths[name], 'w') as handle:
                handle.write(text)
        for after, expected in (('good', 0), ('shifted', 1), ('short', 1)):
            args = argparse.Namespace(before=paths['good'], after=paths[after], limit=0.020, show=0, report=None)
            results.append(main_check(args) == expected)
    if not all(results):
        print('clock_shift self-test FAIL')
        return 1
    print('clock_shift self-test PASS: equal passes, a 30 ps shift and a missing sink fail')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('before', nargs='?')
    parser.add_argument('after', nargs='?')
    parser.add_argument('--limit', type=float, default=0.020, help='ns')
    parser.add_argument('--show', type=int, default=20)
    parser.add_argument('--report')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.before or not args.after:
        parser.error('BEFORE and AFTER are needed')
    try:
        return main_check(args)
    except (Failure, OSError, ValueError) as error:
        print(f'FAIL clock shift: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
