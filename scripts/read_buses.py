#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_buses.py    Bank read-bus lengths to the oldest-match select
# ------------------------------------------------------------------
"""Run as python3 scripts/read_buses.py DEF --lef SRAM.lef [--lef ...].

For each lane, the distance from the first and last data pin of its
flash bank to the centre of the select's registers, along x and y, and
the bank's place. The select's registers are the matcher's own flops,
those of the lanes and the closer left out. Distances are Manhattan,
from placed positions, not routed lengths.
"""

import argparse
import re
import sys

BANK = re.compile(r"u_matcher\.g_lane\\\[(\d+)\\\]\.u_lane\.u_bank\..*u_macro$")
SELECT = re.compile(r"^u_matcher\.(?!g_lane|u_closer)")
FLOP = re.compile(r"^sg13g2_s?dfr")


class Failure(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("%s has no UNITS" % path)
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure("%s has no COMPONENTS" % path)
    parts = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(section.group(1)):
        parts[name] = (master, int(x) / scale, int(y) / scale, orient)
    return parts


def pin_point(part, macro, pin):
    master, x, y, orient = part
    width, height, pins = macro
    if pin not in pins:
        raise Failure("%s has no pin %s" % (master, pin))
    px, py = pins[pin]
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    raise Failure("bank orientation %s is not R0 or MX" % orient)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        macros = read_lef(args.lef)
        parts = read_def(args.def_file)
        flops = [part for name, part in parts.items() if SELECT.match(name) and FLOP.match(part[0])]
        if not flops:
            raise Failure("no select registers found")
        sx = sum(part[1] for part in flops) / len(flops)
        sy = sum(part[2] for part in flops) / len(flops)
        banks = {}
        for name, part in parts.items():
            match = BANK.search(name)
            if match:
                banks[int(match.group(1))] = part
        if not banks:
            raise Failure("no flash banks found")
    except (Failure, OSError, ValueError) as error:
        print("read_buses: FAIL %s" % error)
        return 1
    print("Select registers: %d, centre at %.1f %.1f um" % (len(flops), sx, sy))
    print("%-5s %-7s %10s %10s %12s %12s" % ("Lane", "Orient", "Bank x", "Bank y", "DOUT[0] um", "DOUT[63] um"))
    for lane in sorted(banks):
        part = banks[lane]
        macro = macros.get(part[0])
        if macro is None:
            print("read_buses: FAIL no LEF for %s" % part[0])
            return 1
        lengths = []
        for pin in ("A_DOUT[0]", "A_DOUT[63]"):
            x, y = pin_point(part, macro, pin)
            lengths.append(abs(x - sx) + abs(y - sy))
        print("%-5d %-7s %10.1f %10.1f %12.0f %12.0f" % (
            lane, {"N": "R0", "FS": "MX"}.get(part[3], part[3]), part[1], part[2], lengths[0], lengths[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
