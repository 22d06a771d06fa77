#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_readback.py    Port slacks of the timing models against the block
# ------------------------------------------------------------------
"""Run as python3 scripts/views_readback.py DIR VIEW... [--limit 0.050] [--table OUT],
or --spares TABLE --def DEF --lef LEF..., or --self-test.

Each VIEW is MODE_CORNER, for which DIR holds block_VIEW.tsv and
model_VIEW.tsv as written by port_slacks.tcl. A port is flagged when
its setup or hold slack differs by more than the limit (ns), or is
timed on one side only. The exit code is non-zero on any flag and on
any file or line that cannot be read. --self-test compares a small
pair with the model made optimistic on one port, and a pair with a port
missing from the model.

--spares reads the spare table of the views back against the routed
DEF. A row is flagged when its instance is missing from the DEF, has
another master, stands elsewhere or sits in the wrong cluster, and a
spare_ instance of the DEF without a row is flagged too. The self-test
also runs a table with one x moved and one row left out.
"""

import argparse
import glob
import math
import os
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Cells move in whole sites of 0.48 um, so this only takes up the
# rounding of the table.
SPARE_TOLERANCE = 0.01
SPARE_CELL      = re.compile(r"^(spare_\d+_\d+)_[a-z0-9]+_\d+$")
SPARE_PARTNER   = re.compile(r"^spare_revision_\d+$")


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


# ==================================================================
# Spare table
# ==================================================================
def read_spare_table(lines, path):
    rows = []
    anchor = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            text = line.lower()
            if "centre" in text or "center" in text:
                anchor = "centre"
            elif "lower-left" in text or "lower left" in text or "origin" in text:
                anchor = "origin"
            continue
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise Failure("%s:%d: unparsed line" % (path, number))
        rows.append((number, words[0], words[1], float(words[2]), float(words[3]), words[4]))
    if anchor is None:
        raise Failure("%s does not say whether x and y are the cell centre or its origin" % path)
    if not rows:
        raise Failure("%s lists no spare cells" % path)
    return anchor, rows


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Failure("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_placement(lines, path):
    units = None
    cells = {}
    expected = None
    statement = ""
    for line in lines:
        words = line.split()
        if expected is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                expected = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
        statement = ""
        if not match:
            raise Failure("%s: component not read" % path)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        cells[match.group(1).replace("\\", "")] = (match.group(2), place and (
            int(place.group(2)), int(place.group(3)), place.group(4)))
    if units is None or expected is None:
        raise Failure("%s has no UNITS or COMPONENTS" % path)
    if len(cells) != expected:
        raise Failure("%s lists %d components, %d read" % (path, expected, len(cells)))
    return units, cells


def compare_spares(anchor, rows, units, cells, sizes):
    flags = []
    listed = set()
    for number, name, master, x, y, cluster in rows:
        if name in listed:
            flags.append((name, "row %d repeats it" % number))
            continue
        listed.add(name)
        if name not in cells:
            flags.append((name, "row %d names no instance of the DEF" % number))
            continue
        placed_master, place = cells[name]
        if placed_master != master:
            flags.append((name, "is %s in the table, %s in the DEF" % (master, placed_master)))
        if place is None:
            flags.append((name, "is not placed in the DEF"))
            continue
        placed_x, placed_y = place[0] / units, place[1] / units
        if anchor == "centre":
            if placed_master not in sizes:
                raise Failure("no LEF size for %s" % placed_master)
            width, height = sizes[placed_master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed_x, placed_y = placed_x + width / 2, placed_y + height / 2
        if abs(placed_x - x) > SPARE_TOLERANCE or abs(placed_y - y) > SPARE_TOLERANCE:
            flags.append((name, "at %.3f %.3f in the table, %.3f %.3f in the DEF" % (x, y, placed_x, placed_y)))
        match = SPARE_CELL.match(name)
        wanted = match.group(1) if match else "revision" if SPARE_PARTNER.match(name) else None
        if cluster != wanted:
            flags.append((name, "in cluster %s, its name gives %s" % (cluster, wanted)))
    for name in sorted(cells):
        if name.startswith("spare_") and name not in listed:
            flags.append((name, "is in the DEF and missing from the table"))
    return flags


def spares_readback(table_path, def_path, lef_patterns):
    try:
        paths = sorted({path for pattern in lef_patterns for path in glob.glob(pattern)})
        if not paths:
            raise Failure("no LEF matches %s" % " ".join(lef_patterns))
        sizes = read_cell_sizes(paths)
        with open(table_path) as handle:
            anchor, rows = read_spare_table(handle, table_path)
        with open(def_path) as handle:
            units, cells = read_placement(handle, def_path)
        flags = compare_spares(anchor, rows, units, cells, sizes)
    except (Failure, OSError, ValueError) as error:
        print("views_readback: FAIL %s" % error)
        return 1
    for name, text in flags:
        print("views_readback: FLAG spare %s %s" % (name, text))
    clusters = len(set(row[5] for row in rows) - {"revision"})
    print("views_readback: %d spare cells of %s in %d clusters read back against %s, %d flagged"
          % (len(rows), os.path.basename(table_path), clusters, os.path.basename(def_path), len(flags)))
    return 1 if flags else 0


SPARE_DEF = """UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
- _000001_ sg13g2_nand2_1 + PLACED ( 10080 15120 ) N ;
- spare_0_0_tielo_0 sg13g2_tielo + FIXED ( 20160 15120 ) N ;
- spare_0_0_nand2_0 sg13g2_nand2_1 + FIXED ( 22080 15120 ) N ;
- spare_0_0_buf_0 sg13g2_buf_4 + FIXED ( 24000 18900 ) FS ;
- spare_revision_1 sg13g2_tielo + FIXED ( 40320 18900 ) FS ;
END COMPONENTS
"""
SPARE_SIZES = {"sg13g2_nand2_1": (1.92, 3.78), "sg13g2_tielo": (1.92, 3.78), "sg13g2_buf_4": (3.84, 3.78)}
SPARE_TABLE = """# x and y are the cell centre in um
spare_0_0_tielo_0 sg13g2_tielo 21.120 17.010 spare_0_0
spare_0_0_nand2_0 sg13g2_nand2_1 23.040 17.010 spare_0_0
spare_0_0_buf_0 sg13g2_buf_4 25.920 20.790 spare_0_0
spare_revision_1 sg13g2_tielo 41.280 20.790 revision
"""


def spares_self_test():
    units, cells = read_placement(SPARE_DEF.splitlines(), "self-test")
    anchor, rows = read_spare_table(SPARE_TABLE.splitlines(), "self-test")
    clean = compare_spares(anchor, rows, units, cells, SPARE_SIZES)
    planted = SPARE_TABLE.replace("spare_0_0_buf_0 sg13g2_buf_4 25.920", "spare_0_0_buf_0 sg13g2_buf_4 26.400")
    planted = "".join(line for line in planted.splitlines(True) if not line.startswith("spare_0_0_nand2_0"))
    anchor, rows = read_spare_table(planted.splitlines(), "self-test")
    found = sorted(name for name, _ in compare_spares(anchor, rows, units, cells, SPARE_SIZES))
    if clean or found != ["spare_0_0_buf_0", "spare_0_0_nand2_0"]:
        print("views_readback: FAIL self-test, spare flags %s on the clean table, %s on the planted one"
              % (clean, found))
        return 1
    print("views_readback: PASS self-test, a spare 0.48 um off and a spare missing from the table are found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?")
    parser.add_argument("views", nargs="*")
    parser.add_argument("--limit", type=float, default=0.050)
    parser.add_argument("--table")
    parser.add_argument("--spares", help="spare table to read back against --def")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, or a glob")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.limit) or spares_self_test()
    if args.spares:
        if not args.def_file or not args.lef:
            parser.error("--spares needs --def and --lef")
        return spares_readback(args.spares, args.def_file, args.lef)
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
