#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_gate_copies.py    Fold clock gate copies back into their gate
# ------------------------------------------------------------------
"""Copy a gate netlist with each clock gate copy of the layout folded
back into the gate it was copied from.

The layout gives a clock gate one copy for each group of its flops, as
NAME_copyN. eqcheck finds no partner for such copies, so before it runs
each copy is checked to take its clock, enable and test enable from the
same nets as its gate, through buffers and inverters of the same
parity, and its flops are then moved onto the gate's output. A copy
whose inputs differ stops the script, so nothing is folded that is not
the same gate.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
COPY = re.compile(r"^(.*)_copy\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp")
PASS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERT = re.compile(r"^sg13g2_inv_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    cells = {}
    spans = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        kind, name = found.group(1), found.group(2).strip()
        if kind in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        cells[name] = (kind, pins)
        spans[name] = found.span()
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    # The net a buffered net comes from, and whether it is inverted. The
    # repair splits loads with a pair of inverters on one net, so a copy
    # and its gate can take their enable through different inverters.
    def source(net):
        inverted = False
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                return net, inverted
            kind = cells[driver][0]
            if INVERT.match(kind):
                inverted = not inverted
            elif not PASS.match(kind):
                return net, inverted
            net = cells[driver][1]["A"]
        sys.exit(f"merge_gate_copies: buffers on {net} do not end")

    def described(net):
        root, inverted = source(net)
        return f"not {root}" if inverted else root

    rename = {}
    removed = []
    for name, (kind, pins) in cells.items():
        found = COPY.match(name.lstrip("\\"))
        if not GATE.match(kind) or not found:
            continue
        original = next((key for key in (found.group(1), "\\" + found.group(1)) if key in cells), None)
        if original is None:
            sys.exit(f"merge_gate_copies: {name} has no gate {found.group(1)}")
        gate_pins = cells[original][1]
        for pin in ("CLK", "GATE", "SCE"):
            if source(pins[pin]) != source(gate_pins[pin]):
                sys.exit(f"merge_gate_copies: {name} takes {pin} from {described(pins[pin])}, "
                         f"its gate {original} from {described(gate_pins[pin])}")
        rename[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(name)


    # Copies out, their nets onto the gates' outputs
    pieces = []
    last = 0
    for name in sorted(removed, key=lambda key: spans[key][0]):
        start, end = spans[name]
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def connection(match):
        net = match.group(2).strip()
        if net not in rename:
            return match.group(0)
        target = rename[net]
        return f".{match.group(1)}({target} )" if target.startswith("\\") else f".{match.group(1)}({target})"

    text = PIN.sub(connection, text)
    declared = re.compile(r"^\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;\s*$", re.M)
    text = declared.sub(lambda match: "" if match.group(1).strip() in rename else match.group(0), text)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"merge_gate_copies: {len(removed)} clock gate copies folded into their gates")


if __name__ == "__main__":
    main()
