#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_classes.py    Instances and cell area by class
# ------------------------------------------------------------------
# Fill is every master of LEF class CORE SPACER (sg13g2_fill_1, _2, _4,
# _8 and the decaps) and any CORE WELLTAP, and is left out of the cell
# area. Macros (class BLOCK) are listed below the table.
# A spare is placed by its name only where the kind in the name is that
# of its master, so a spare swapped for another cell finds no class.
# Failing cases, a cell that no rule places and a spare of the wrong kind:
#   python3 scripts/cell_classes.py tests/cases/cell_classes_bad.def --lef ...
#   python3 scripts/cell_classes.py tests/cases/cell_classes_spare_bad.def --lef ...

import argparse
import glob
import os
import re
import sys

# ==================================================================
# Rules
# ==================================================================
BUFFERS      = re.compile(r"^sg13g2_buf_\d+$")
INVERTERS    = re.compile(r"^sg13g2_inv_\d+$")
DELAYS       = re.compile(r"^sg13g2_dlygate4sd\d_\d+$")
FLOPS        = re.compile(r"^sg13g2_s?dfr?b?bp(q)?_\d+$")
LATCHES      = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
CLOCK_GATES  = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIES         = re.compile(r"^sg13g2_tie(hi|lo)$")
DIODES       = re.compile(r"^sg13g2_antennanp$")

# Synthesis names its cells _NNN_ and keeps the RTL's hierarchical names
# for registers and instantiated kit cells. Setup repair names the logic
# that it rebuilds remapNNN.
SYNTHESIS    = re.compile(r"^_\d+_$|\.|^remap\d+$")

# Spare clusters are named spare_COLUMN_ROW_KIND_INDEX, KIND being the
# master without sg13g2_ and its drive. The revision ties keep their RTL
# names, and each has a partner of the other value, spare_revision_BIT.
SPARES       = re.compile(r"^spare_\d+_\d+_([a-z0-9]+)_\d+$")
PARTNERS     = re.compile(r"^spare_revision_\d+$")
REVISION     = re.compile(r"(^|\.)u_revision\.")

# Class, instance name, masters allowed. Flow names are tried before the
# masters alone, and a name that matches with a master outside its list
# is not placed by that rule. The resizer's repair names are its own:
# rebuffer and split (setup repair), wire, load_slew, max_cap, fanout
# and max_length (design repair); eco_long_buffer is the ECO stage's
# buffer beside a weak driver of a long net.
REPAIR_ORIGINS = ("rebuffer", "split", "wire", "load_slew", "max_cap", "fanout", "max_length", "eco_long_buffer")
RULES = (
    ("lockup latches",      re.compile(r"^scan_lockup_\d+_\d+$"),                 (LATCHES,)),
    ("clock-tree buffers",  re.compile(r"^clkbuf_\w+$|^clock_\w*(buffer|driver)\d*$"), (BUFFERS, INVERTERS)),
    ("port buffers",        re.compile(r"^port_buffer\d*$|^input\d+$|^output\d+$"), (BUFFERS, DELAYS)),
    ("scan enable buffers", re.compile(r"^scan_enable_\d+_\d+_buffer$"),          (BUFFERS,)),
    ("hold cells",          re.compile(r"^hold\d+$"),                             (BUFFERS, DELAYS)),
    ("repair buffers",      re.compile(r"^(%s)\d+$" % "|".join(REPAIR_ORIGINS)),  (BUFFERS, INVERTERS, DELAYS)),
    ("antenna diodes",      re.compile(r"^ANTENNA(_\w+)?$"),                      (DIODES,)),
    ("spare cells",         PARTNERS,                                             (TIES,)),
    ("revision cells",      REVISION,                                             (TIES,)),
    ("tie cells",           None,                                                 (TIES,)),
    ("clock gates",         None,                                                 (CLOCK_GATES,)),
    ("flops",               SYNTHESIS,                                            (FLOPS,)),
    ("ECO logic",           re.compile(r"^eco\d+_"),                              None),
    ("logic",               SYNTHESIS,                                            None),
)
CLASSES = ("logic", "ECO logic", "flops", "lockup latches", "clock gates", "clock-tree buffers", "port buffers",
           "scan enable buffers", "hold cells", "repair buffers", "tie cells", "antenna diodes", "spare cells",
           "revision cells")
NOT_LOGIC    = (FLOPS, LATCHES, CLOCK_GATES, TIES, DIODES)


class ParseError(Exception):
    pass


# ==================================================================
# LEF and DEF
# ==================================================================
def read_lef(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    kinds[macro] = " ".join(word.rstrip(";") for word in words[1:3] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        raise ParseError("no cell sizes in %s" % " ".join(paths))
    for macro in sizes:
        if macro not in kinds:
            raise ParseError("LEF macro %s has no CLASS" % macro)
    return sizes, kinds


def read_components(path):
    components = []
    expected = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if expected is None:
                if stripped.startswith("COMPONENTS "):
                    expected = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            text += " " + stripped
            if stripped.endswith(";"):
                words = text.split()
                text = ""
                if len(words) < 3 or words[0] != "-":
                    raise ParseError("component not read: %s" % " ".join(words[:6]))
                components.append((words[1].replace("\\", ""), words[2]))
    if expected is None:
        raise ParseError("%s has no COMPONENTS section" % path)
    if len(components) != expected:
        raise ParseError("%s lists %d components, %d read" % (path, expected, len(components)))
    return components


# ==================================================================
# Classes
# ==================================================================
def spare_kind(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):]) if master.startswith("sg13g2_") else None


def classify(name, master):
    spare = SPARES.match(name)
    if spare and spare.group(1) == spare_kind(master):
        return "spare cells"
    for title, names, masters in RULES:
        if names is not None and not names.search(name):
            continue
        if masters is None:
            if any(pattern.match(master) for pattern in NOT_LOGIC):
                continue
            return title
        if any(pattern.match(master) for pattern in masters):
            return title
    raise ParseError("no class for %s (%s)" % (name, master))


def repair_origin(name):
    return re.match(r"^([a-z_]+?)\d+$", name).group(1)


def master_kind(master):
    if DELAYS.match(master):
        return "delay"
    if INVERTERS.match(master):
        return "inverter"
    return "buffer"


def main():
    parser = argparse.ArgumentParser(description="Instances and cell area by class")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, or a glob")
    args = parser.parse_args()

    try:
        paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not paths:
            raise ParseError("no LEF matches %s" % " ".join(args.lef))
        sizes, kinds = read_lef(paths)
        components = read_components(args.def_file)

        counts = dict((title, 0) for title in CLASSES)
        areas = dict((title, 0.0) for title in CLASSES)
        macros = {}
        fill = {}
        origins = {}
        kinds_of = {}
        tree_cells = {}
        clusters = {}
        for name, master in components:
            if master not in sizes:
                raise ParseError("master %s of %s is in no LEF given" % (master, name))
            area = sizes[master]
            if kinds[master] in ("CORE SPACER", "CORE WELLTAP"):
                count, total = fill.get(master, (0, 0.0))
                fill[master] = (count + 1, total + area)
                continue
            if kinds[master].startswith("BLOCK"):
                count, total = macros.get(master, (0, 0.0))
                macros[master] = (count + 1, total + area)
                continue
            if not kinds[master].startswith("CORE"):
                raise ParseError("%s (%s) has LEF class %s" % (name, master, kinds[master]))
            title = classify(name, master)
            counts[title] += 1
            areas[title] += area
            if title == "repair buffers":
                key = (repair_origin(name), master_kind(master))
                count, total = origins.get(key, (0, 0.0))
                origins[key] = (count + 1, total + area)
            if title in ("port buffers", "hold cells", "repair buffers", "clock-tree buffers"):
                key = (title, master_kind(master))
                kinds_of[key] = kinds_of.get(key, 0) + 1
            if title == "clock-tree buffers":
                count, total = tree_cells.get(master, (0, 0.0))
                tree_cells[master] = (count + 1, total + area)
            if title == "spare cells" and SPARES.match(name):
                cluster = "_".join(name.split("_")[:3])
                clusters[cluster] = clusters.get(cluster, 0) + 1
    except (OSError, ParseError, ValueError) as error:
        print("FAIL cell_classes: %s" % error)
        return 1

    cell_area = sum(areas.values())
    cells = sum(counts.values())
    if cells == 0 or cell_area <= 0.0:
        print("FAIL cell_classes: no standard cells in %s" % args.def_file)
        return 1

    # Table
    print("Instances by class in %s" % os.path.basename(args.def_file))
    print("")
    print("%-20s %10s %14s %8s" % ("Class", "Instances", "Area um2", "Share"))
    for title in CLASSES:
        print("%-20s %10d %14.1f %7.2f%%" % (title, counts[title], areas[title], 100.0 * areas[title] / cell_area))
    print("%-20s %10d %14.1f %7.2f%%" % ("cells", cells, cell_area, 100.0))
    print("")
    for master in sorted(macros):
        count, total = macros[master]
        print("%-34s %6d %14.1f   macro" % (master, count, total))
    for master in sorted(fill):
        count, total = fill[master]
        print("%-34s %6d %14.1f   fill, left out" % (master, count, total))

    # Buffer kinds
    print("")
    print("%-20s %10s %10s %10s" % ("Buffers", "buffer", "inverter", "delay"))
    for title in ("clock-tree buffers", "port buffers", "hold cells", "repair buffers"):
        print("%-20s %10d %10d %10d" % (title, kinds_of.get((title, "buffer"), 0),
                                        kinds_of.get((title, "inverter"), 0), kinds_of.get((title, "delay"), 0)))

    # Clock-tree buffers by cell
    print("")
    print("%-20s %10s %14s" % ("Clock-tree cell", "Instances", "Area um2"))
    for master in sorted(tree_cells, key=lambda name: int(re.search(r"(\d+)$", name).group(1))):
        count, total = tree_cells[master]
        print("%-20s %10d %14.1f" % (master, count, total))

    # Repair buffers by origin
    print("")
    print("%-20s %10s %14s" % ("Repair origin", "Instances", "Area um2"))
    for origin in REPAIR_ORIGINS:
        for kind in ("buffer", "inverter", "delay"):
            if (origin, kind) in origins:
                count, total = origins[(origin, kind)]
                print("%-20s %10d %14.1f" % ("%s %s" % (origin, kind), count, total))
    print("")
    in_clusters = sum(clusters.values())
    print("%d spare cells in %d clusters, %d revision partners, %d revision cells"
          % (in_clusters, len(clusters), counts["spare cells"] - in_clusters, counts["revision cells"]))
    print("")
    print("PASS cell_classes: %d cells in %d classes, %d macros, %d fill cells left out"
          % (cells, len(CLASSES), sum(count for count, total in macros.values()),
             sum(count for count, total in fill.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
