#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_share.py    Hold buffers' and delay cells' share of cell area
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

LIMIT_PCT     = 10.0
DELAY_CELLS   = re.compile(r"^sg13g2_dlygate")
HOLD_NAMES    = re.compile(r"^hold\d+$")
LEFT_OUT      = re.compile(r"^sg13g2_(fill|decap|antenna)")


class ParseError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ParseError("no cell sizes in %s" % " ".join(paths))
    return sizes, blocks


def read_components(path):
    components = []
    inside = False
    expected = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("COMPONENTS "):
                    inside = True
                    expected = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            text += " " + stripped
            if stripped.endswith(";"):
                words = text.split()
                text = ""
                if len(words) < 3 or words[0] != "-":
                    raise ParseError("component line not read: %s" % " ".join(words[:6]))
                components.append((words[1], words[2]))
    if expected is None:
        raise ParseError("%s has no COMPONENTS section" % path)
    if len(components) != expected:
        raise ParseError("%s lists %d components, %d read" % (path, expected, len(components)))
    return components


def main():
    parser = argparse.ArgumentParser(description="Share of cell area in hold buffers and delay cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, or a glob")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="failing share in percent")
    args = parser.parse_args()

    try:
        paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not paths:
            raise ParseError("no LEF matches %s" % " ".join(args.lef))
        sizes, blocks = read_lef_sizes(paths)
        components = read_components(args.def_file)
    except (OSError, ParseError) as error:
        print("FAIL hold_share: %s" % error)
        return 1

    total = 0.0
    held = 0.0
    counts = {"delay": 0, "hold": 0}
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if master in blocks or LEFT_OUT.match(master):
            continue
        width, height = sizes[master]
        area = width * height
        total += area
        if DELAY_CELLS.match(master):
            held += area
            counts["delay"] += 1
        elif HOLD_NAMES.match(name):
            held += area
            counts["hold"] += 1
    if unknown:
        print("FAIL hold_share: masters without a size: %s" % " ".join(sorted(unknown)[:5]))
        return 1
    if total <= 0.0:
        print("FAIL hold_share: no cell area in %s" % args.def_file)
        return 1

    share = 100.0 * held / total
    passed = share < args.limit
    print("%s hold_share %.2f %% of %.0f um2 cell area: %d delay cells and %d hold buffers, %.0f um2 "
          "(limit %.1f %%) in %s" % ("PASS" if passed else "FAIL", share, total, counts["delay"],
                                     counts["hold"], held, args.limit, os.path.basename(args.def_file)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
