#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py    Signal pin shapes of a released block abstract
# ------------------------------------------------------------------
# Writes one line for each signal pin of a LEF abstract (name, layer and
# rectangle in um), which flow/pins.tcl places exactly, so that a
# rebuilt block keeps the pins of the release that it replaces. Supply
# taps are left out, since the grid places them.
#   python3 scripts/pin_table.py OLD.lef --release "release 1.4 (run 17)" -o flow/pins/LEVEL.txt

import argparse
import re
import sys


def read_pins(path):
    pins = []
    name = None
    use = None
    layer = None
    shapes = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, use, layer, shapes = words[1], None, None, []
        elif name is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer,) + tuple(words[1:5]))
        elif words[0] == "POLYGON":
            sys.exit("pin_table: polygon in pin %s is not read" % name)
        elif words[:2] == ["END", name]:
            if use == "SIGNAL":
                if len(shapes) != 1:
                    sys.exit("pin_table: pin %s has %d shapes, one expected" % (name, len(shapes)))
                pins.append((name,) + shapes[0])
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Signal pin shapes of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--release", required=True, help="the release whose abstract this is, for the header")
    args = parser.parse_args()
    pins = read_pins(args.lef)
    if not pins:
        sys.exit("pin_table: no signal pin in %s" % args.lef)
    macro = re.search(r"^MACRO (\S+)", open(args.lef).read(), re.M)
    with open(args.out, "w") as handle:
        handle.write("# Signal pins of %s, written by scripts/pin_table.py from the\n" % (macro.group(1) if macro else "?"))
        handle.write("# abstract of %s; not edited by hand.\n" % args.release)
        handle.write("# pin layer x0 y0 x1 y1 (um)\n")
        for pin in sorted(pins):
            handle.write("%s %s %s %s %s %s\n" % pin)
    print("pin_table: %d signal pins written to %s" % (len(pins), args.out))


if __name__ == "__main__":
    main()
