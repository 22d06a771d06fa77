#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_dropin.py    One block abstract as a drop-in for another
# ------------------------------------------------------------------
# Compares the outline, class, foreign origin and every pin (direction,
# use and port shapes, supply taps included) of two LEF abstracts.
# Antenna figures and obstructions may differ and are counted only.
# With --edges the new outline may be larger, and every signal pin must
# keep its edge, layer, shape and distance from the south-west corner
# along that edge; the supply taps are not compared. This is no drop-in.
# A failing case: the same file with one pin moved, made by --self-test.

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ==================================================================
# LEF
# ==================================================================
def read_abstract(text):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ParseError("no MACRO")
    body = macro.group(2)
    head = {}
    for key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
        found = re.search(r"^\s*%s\s+([^;]*);" % key, body, re.M)
        if found:
            head[key] = " ".join(found.group(1).split())
    if "SIZE" not in head:
        raise ParseError("no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, text = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(r"^\s*%s\s+(\S+)\s*;" % key, text, re.M)
            fields[key] = found.group(1) if found else None
        antenna = len(re.findall(r"^\s*ANTENNA\S+", text, re.M))
        pins[name] = (fields, sorted(shapes), antenna)
    if not pins:
        raise ParseError("no PIN")
    obstructions = len(re.findall(r"^\s*RECT", body.split("OBS", 1)[1], re.M)) if "OBS" in body else 0
    return head, pins, obstructions


def compare(old, new):
    findings = []
    old_head, old_pins, _ = old
    new_head, new_pins, _ = new
    for key in sorted(set(old_head) | set(new_head)):
        if old_head.get(key) != new_head.get(key):
            findings.append("%s %s against %s" % (key, new_head.get(key), old_head.get(key)))
    for name in sorted(set(old_pins) - set(new_pins)):
        findings.append("pin %s missing" % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        findings.append("pin %s added" % name)
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name][0] != new_pins[name][0]:
            findings.append("pin %s changed %s to %s" % (name, old_pins[name][0], new_pins[name][0]))
        if old_pins[name][1] != new_pins[name][1]:
            findings.append("pin %s has other shapes" % name)
    return findings


# ==================================================================
# Signal pins on a larger outline
# ==================================================================
def size_of(head):
    words = head["SIZE"].replace("BY", " ").split()
    return float(words[0]), float(words[1])


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 == 0.0:
        place = ("west", y0, y1 - y0, x1 - x0)
    elif y0 == 0.0:
        place = ("south", x0, x1 - x0, y1 - y0)
    elif x1 == width:
        place = ("east", y0, y1 - y0, x1 - x0)
    elif y1 == height:
        place = ("north", x0, x1 - x0, y1 - y0)
    else:
        return None
    return (place[0],) + tuple(round(value, 3) for value in place[1:])


def compare_edges(old, new):
    findings = []
    old_head, old_pins, _ = old
    new_head, new_pins, _ = new
    old_width, old_height = size_of(old_head)
    new_width, new_height = size_of(new_head)
    if new_width < old_width or new_height < old_height:
        findings.append("outline %s smaller than %s" % (new_head["SIZE"], old_head["SIZE"]))
    for key in ("CLASS", "FOREIGN", "SYMMETRY"):
        if old_head.get(key) != new_head.get(key):
            findings.append("%s %s against %s" % (key, new_head.get(key), old_head.get(key)))
    signals = [name for name in old_pins if old_pins[name][0]["USE"] == "SIGNAL"]
    for name in sorted(set(new_pins) ^ set(old_pins)):
        if name in signals or (name in new_pins and new_pins[name][0]["USE"] == "SIGNAL"):
            findings.append("pin %s %s" % (name, "missing" if name in old_pins else "added"))
    for name in sorted(set(signals) & set(new_pins)):
        if old_pins[name][0] != new_pins[name][0]:
            findings.append("pin %s changed %s to %s" % (name, old_pins[name][0], new_pins[name][0]))
            continue
        old_shapes, new_shapes = old_pins[name][1], new_pins[name][1]
        if len(old_shapes) != 1 or len(new_shapes) != 1:
            findings.append("pin %s has %d and %d shapes, one each expected" % (name, len(old_shapes), len(new_shapes)))
            continue
        old_layer, old_rect = old_shapes[0]
        new_layer, new_rect = new_shapes[0]
        old_place = edge_of(old_rect, old_width, old_height)
        new_place = edge_of(new_rect, new_width, new_height)
        if old_place is None or new_place is None:
            findings.append("pin %s is not on an edge" % name)
        elif old_layer != new_layer or old_place != new_place:
            findings.append("pin %s on %s %s against %s %s" % (name, new_layer, new_place, old_layer, old_place))
    return findings, len(signals)


SELF_TEST = """
MACRO block
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 1 11 ;
    END
  END a
END block
"""


def main():
    parser = argparse.ArgumentParser(description="One LEF abstract as a drop-in for another")
    parser.add_argument("old", nargs="?")
    parser.add_argument("new", nargs="?")
    parser.add_argument("--edges", action="store_true",
                        help="a larger outline, signal pins compared by edge and place along it")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            moved = SELF_TEST.replace("RECT 0 10 1 11", "RECT 0 20 1 21")
            wider = SELF_TEST.replace("SIZE 100 BY 50", "SIZE 120 BY 50").replace("RECT 0 10 1 11", "RECT 119 10 120 11")
            east = SELF_TEST.replace("RECT 0 10 1 11", "RECT 99 10 100 11")
            east_moved = wider.replace("RECT 119 10 120 11", "RECT 119 12 120 13")
            if compare(read_abstract(SELF_TEST), read_abstract(SELF_TEST)) or \
                    not compare(read_abstract(SELF_TEST), read_abstract(moved)) or \
                    compare_edges(read_abstract(east), read_abstract(wider))[0] or \
                    not compare_edges(read_abstract(east), read_abstract(east_moved))[0] or \
                    not compare_edges(read_abstract(SELF_TEST), read_abstract(moved))[0]:
                print("FAIL lef_dropin self-test")
                return 1
            print("PASS lef_dropin self-test: a moved pin is found, on the same and on a wider outline")
            return 0
        if not (args.old and args.new):
            raise ParseError("two LEF files are needed")
        with open(args.old) as handle:
            old = read_abstract(handle.read())
        with open(args.new) as handle:
            new = read_abstract(handle.read())
    except (OSError, ParseError, ValueError) as error:
        print("FAIL lef_dropin: %s" % error)
        return 1
    if args.edges:
        findings, signals = compare_edges(old, new)
        for line in findings:
            print(line)
        if findings:
            print("FAIL pin edges: %d differences" % len(findings))
            return 1
        print("PASS pin edges: outline %s against %s, %d signal pins on their edges at their places, not a drop-in"
              % (new[0]["SIZE"], old[0]["SIZE"], signals))
        return 0
    findings = compare(old, new)
    for line in findings:
        print(line)
    shapes = sum(len(pin[1]) for pin in new[1].values())
    print("Antenna lines %d against %d, obstruction rectangles %d against %d (not compared)"
          % (sum(pin[2] for pin in new[1].values()), sum(pin[2] for pin in old[1].values()), new[2], old[2]))
    if findings:
        print("FAIL lef_dropin: %d differences" % len(findings))
        return 1
    print("PASS lef_dropin: outline %s, %d pins and %d pin shapes equal" % (new[0]["SIZE"], len(new[1]), shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
