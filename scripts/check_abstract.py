#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_abstract.py    Size, pins and blockages of the LEF abstract
# ------------------------------------------------------------------
"""Run as python3 scripts/check_abstract.py LEF DEF --macro NAME.

DEF is the routed layout that the abstract was written from; its die
area and port list are the reference. The exit code is non-zero on any
failed rule and on any part of the LEF that cannot be read.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

# Ports, their edge and their layer, as the integration notes place
# them; patterns as in fnmatch, so [[] stands for a bracket
SIGNAL_PINS = [
    ("s_axis_*", "west", "Metal3"),
    ("m_axis_*", "east", "Metal3"),
    ("clk", "south", "Metal2"),
    ("rst_n", "south", "Metal2"),
    ("tck", "south", "Metal2"),
    ("trst_n", "south", "Metal2"),
    ("tms", "south", "Metal2"),
    ("tdi", "south", "Metal2"),
    ("tdo", "south", "Metal2"),
    ("tdo_en", "south", "Metal2"),
    ("scan_mode", "south", "Metal2"),
    ("scan_en", "south", "Metal2"),
    ("scan_in[[]*", "south", "Metal2"),
    ("scan_out[[]*", "south", "Metal2"),
]
CORNER_PIN = "clk"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
TAPS_PER_EDGE = 3
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopMetal2"]


class Failure(Exception):
    pass


# ==================================================================
# Reading
# ==================================================================
def read_def(path):
    with open(path) as handle:
        head = []
        for line in handle:
            head.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(head)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        raise Failure("%s: no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    names = {plain(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\+ NET", pins.group(1), re.M)}
    names -= set(SUPPLY_PINS)
    return (x0, y0, x1, y1), names


def plain(name):
    return name.replace("\\", "")


def shapes(body):
    found = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise Failure("RECT before any LAYER")
            found.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise Failure("%s shapes are not read by this check" % words[0])
    return found


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise Failure("%s has no MACRO" % path)
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Failure("%s has no SIZE" % name)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.S | re.M)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": [s for port in ports for s in shapes(port)]}
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
    return {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


# ==================================================================
# Rules
# ==================================================================
def edges(rect, width, height):
    x0, y0, x1, y1 = rect
    found = set()
    if x0 <= 0:
        found.add("west")
    if x1 >= width:
        found.add("east")
    if y0 <= 0:
        found.add("south")
    if y1 >= height:
        found.add("north")
    return found


def check(lef, die, ports, macro):
    errors = []
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["name"] != macro:
        errors.append("macro is %s, not %s" % (lef["name"], macro))
    if abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        errors.append("SIZE %.3f by %.3f, die %.3f by %.3f" % (lef["size"] + (width, height)))
    if lef["origin"] != (0.0, 0.0):
        errors.append("ORIGIN %s %s" % lef["origin"])

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != ports:
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        errors.append("signal pins differ from the DEF ports: missing %s, extra %s" % (missing[:5], extra[:5]))

    # Signal pins
    placed = Counter()
    south_x = {}
    for name, pin in sorted(signals.items()):
        rule = [(edge, layer) for pattern, edge, layer in SIGNAL_PINS if fnmatch.fnmatchcase(name, pattern)]
        if not rule:
            errors.append("%s has no placement rule" % name)
            continue
        edge, layer = rule[0]
        if len(pin["shapes"]) != 1:
            errors.append("%s has %d shapes" % (name, len(pin["shapes"])))
            continue
        shape_layer, rect = pin["shapes"][0]
        on = edges(rect, width, height)
        if shape_layer != layer or edge not in on:
            errors.append("%s is on %s at %s edge(s), not %s on the %s edge"
                          % (name, shape_layer, "/".join(sorted(on)) or "no", layer, edge))
        placed[(edge, shape_layer)] += 1
        if edge == "south":
            south_x[name] = rect[0]
    if CORNER_PIN in south_x and min(south_x, key=south_x.get) != CORNER_PIN:
        errors.append("%s is not the westmost pin of the south edge" % CORNER_PIN)

    # Supply pins
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            errors.append("no %s pin %s" % (use, name))
            continue
        taps = Counter()
        for layer, rect in pin["shapes"]:
            on = edges(rect, width, height) & {"north", "south"}
            if layer != SUPPLY_LAYER or len(on) != 1:
                errors.append("%s shape on %s at %s is not a %s tap on the north or south edge"
                              % (name, layer, rect, SUPPLY_LAYER))
                continue
            taps[on.pop()] += 1
        if taps != Counter({"north": TAPS_PER_EDGE, "south": TAPS_PER_EDGE}):
            errors.append("%s taps: %s, %d on each edge wanted" % (name, dict(taps), TAPS_PER_EDGE))
    others = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS]
    if others:
        errors.append("other supply pins: %s" % " ".join(sorted(others)))

    # Blockages
    blocked = {layer for layer, rect in lef["obstructions"]}
    for layer in BLOCKED_LAYERS:
        if layer not in blocked:
            errors.append("no obstruction on %s" % layer)
    used = blocked | {layer for pin in lef["pins"].values() for layer, rect in pin["shapes"]}
    for layer in FREE_LAYERS:
        if layer in used:
            errors.append("the abstract draws on %s" % layer)
    for layer, rect in lef["obstructions"]:
        if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
            errors.append("obstruction on %s at %s leaves the die" % (layer, rect))
    return errors, placed, sorted(blocked, key=lambda name: (len(name), name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", required=True, help="cell name of the block")
    args = parser.parse_args()
    try:
        die, ports = read_def(args.def_file)
        lef = read_lef(args.lef)
    except (Failure, OSError, ValueError) as error:
        print("check_abstract: FAIL %s" % error)
        return 1
    errors, placed, blocked = check(lef, die, ports, args.macro)
    print("check_abstract: %s, %.2f by %.2f um" % (lef["name"], lef["size"][0], lef["size"][1]))
    for (edge, layer), count in sorted(placed.items()):
        print("check_abstract: %3d signal pins on the %s edge, %s" % (count, edge, layer))
    for name in SUPPLY_PINS:
        if name in lef["pins"]:
            print("check_abstract: %s %d shapes on %s" % (name, len(lef["pins"][name]["shapes"]), SUPPLY_LAYER))
    print("check_abstract: obstructions on %s" % " ".join(blocked))
    for error in errors:
        print("check_abstract: FAIL %s" % error)
    if errors:
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
