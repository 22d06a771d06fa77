#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_readback.py    Port slacks of the timing models against the block
# ------------------------------------------------------------------
"""Run as python3 scripts/views_readback.py DIR VIEW... [--limit 0.050] [--table OUT], or --self-test.

Each VIEW is MODE_CORNER, for which DIR holds block_VIEW.tsv and
model_VIEW.tsv as written by port_slacks.tcl. A port is flagged when
its setup or hold slack differs by more than the limit (ns), or is
timed on one side only. The exit code is non-zero on any flag and on
any file or line that cannot be read. --self-test compares a small
pair with the model made optimistic on one port, and a pair with a port
missing from the model.
"""

import argparse
import math
import os
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


SELF_TEST = """# port\tdirection\tsetup_ns\thold_ns
clk\tclock\t0.569\t-1.448
m_axis_tvalid\toutput\t0.635\t3.471
rst_n\tinput\t7.987\tINF
s_axis_tvalid\tinput\t5.318\t-1.430
scan_en\tinput\tINF\tINF
"""


def read(path):
    with open(path) as handle:
        return parse(handle, path)


def parse(lines, path):
    slacks = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 4:
            raise Failure("%s:%d: unparsed line" % (path, number))
        slacks[words[0]] = (words[1], value(words[2]), value(words[3]))
    if not slacks:
        raise Failure("%s lists no ports" % path)
    return slacks


def value(text):
    text = text.strip()
    if text in ("INF", "inf", "1e+30", ""):
        return math.inf
    number = float(text)
    return math.inf if abs(number) >= 1e29 else number


def difference(block, model):
    if math.isinf(block) and math.isinf(model):
        return 0.0
    if math.isinf(block) or math.isinf(model):
        return math.inf
    return model - block


def shown(number):
    if math.isinf(number):
        return "-"
    return "%+.3f" % number if number < 0 else "%.3f" % number


def group(name):
    match = BIT.match(name)
    return match.group(1) + "[*]" if match else name


def compare(view, block, model, limit, skipped):
    mode, corner = view.split("_", 1)
    if set(block) != set(model):
        raise Failure("%s: ports differ, block only %s, model only %s" % (
            view, sorted(set(block) - set(model))[:5], sorted(set(model) - set(block))[:5]))
    rows = []
    for port in sorted(block):
        direction, block_setup, block_hold = block[port]
        _, model_setup, model_hold = model[port]
        if direction == "clock":
            skipped.add(port)
            continue
        setup = difference(block_setup, model_setup)
        hold = difference(block_hold, model_hold)
        flagged = abs(setup) > limit or abs(hold) > limit
        rows.append((mode, corner, port, direction, block_setup, model_setup, setup,
                     block_hold, model_hold, hold, flagged))
    return rows


def self_test(limit):
    block = parse(SELF_TEST.splitlines(), "block")
    stricter = SELF_TEST.replace("rst_n\tinput\t7.987", "rst_n\tinput\t7.977")
    optimistic = SELF_TEST.replace("rst_n\tinput\t7.987", "rst_n\tinput\t10.089")
    missing = "".join(line for line in SELF_TEST.splitlines(True) if not line.startswith("s_axis_tvalid"))
    clean = compare("func_slow", block, parse(stricter.splitlines(), "model"), limit, set())
    planted = compare("func_slow", block, parse(optimistic.splitlines(), "model"), limit, set())
    try:
        compare("func_slow", block, parse(missing.splitlines(), "model"), limit, set())
        caught_missing = False
    except Failure:
        caught_missing = True
    found = [row[2] for row in planted if row[-1]]
    if any(row[-1] for row in clean) or found != ["rst_n"] or not caught_missing:
        print("views_readback: FAIL self-test, flags %s, missing port caught %s" % (found, caught_missing))
        return 1
    print("views_readback: PASS self-test, a model 2.102 ns optimistic on rst_n and a missing port are found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?")
    parser.add_argument("views", nargs="*")
    parser.add_argument("--limit", type=float, default=0.050)
    parser.add_argument("--table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.limit)
    if not args.folder or not args.views:
        parser.error("a folder and at least one view are needed")

    rows = []
    skipped = set()
    try:
        for view in args.views:
            block = read(os.path.join(args.folder, "block_%s.tsv" % view))
            model = read(os.path.join(args.folder, "model_%s.tsv" % view))
            rows += compare(view, block, model, args.limit, skipped)
    except (Failure, OSError, ValueError) as error:
        print("views_readback: FAIL %s" % error)
        return 1

    header = "%-7s %-6s %-18s %-6s %9s %9s %8s %9s %9s %8s  %s" % (
        "Mode", "Corner", "Port", "Dir", "Setup blk", "Setup mdl", "Diff", "Hold blk", "Hold mdl", "Diff", "Flag")

    def line(row):
        mode, corner, port, direction, bs, ms, ds, bh, mh, dh, flagged = row
        return "%-7s %-6s %-18s %-6s %9s %9s %8s %9s %9s %8s  %s" % (
            mode, corner, port, direction[:6], shown(bs), shown(ms), shown(ds), shown(bh), shown(mh), shown(dh),
            "FLAG" if flagged else "")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("Port slacks in ns, block (routed database) against model (Liberty in a wrapper).\n")
            handle.write("Diff is model minus block; - is an untimed slack.\n\n")
            handle.write(header + "\n" + "\n".join(line(row) for row in rows) + "\n")

    # Buses are shown by their worst bit, flagged ports in full.
    worst = {}
    for row in rows:
        key = (row[0], row[1], group(row[2]))
        size = max(abs(row[6]), abs(row[9]))
        if key not in worst or size > worst[key][0]:
            worst[key] = (size, row)
    print("views_readback: slack in ns, model minus block, buses by their worst bit")
    print(header)
    for key in sorted(worst, key=lambda key: (args.views.index("%s_%s" % key[:2]), key[2])):
        row = list(worst[key][1])
        row[2] = key[2] if key[2].endswith("[*]") else row[2]
        print(line(row))
    flagged = [row for row in rows if row[-1]]
    for row in flagged:
        print("views_readback: FLAG " + line(row).rstrip())
    if skipped:
        print("views_readback: clock ports not compared: %s" % " ".join(sorted(skipped)))
    print("views_readback: %d port slacks compared in %d views, %d flagged above %.0f ps"
          % (len(rows), len(args.views), len(flagged), args.limit * 1000))
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
