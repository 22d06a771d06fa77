#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_fault.py    Change one gate before a register
# ------------------------------------------------------------------
"""Copy a gate netlist with one gate in the input cone of a register
given another function.

The cone is searched breadth first from the register's D pin, through
buffers and inverters, and the first gate that has a partner with the
same pins is swapped for it (nand2 for nor2, a21oi for o21ai, xor2 for
xnor2 and so on). The equivalence check must then fail.
"""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS = re.compile(r"^sg13g2_(buf|dlygate|inv)_")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")

PAIRS = [
    ("nand2_1", "nor2_1"), ("nand2_2", "nor2_2"), ("nand3_1", "nor3_1"), ("nand4_1", "nor4_1"),
    ("and2_1", "or2_1"), ("and2_2", "or2_2"), ("and3_1", "or3_1"), ("and3_2", "or3_2"),
    ("and4_1", "or4_1"), ("and4_2", "or4_2"), ("a21oi_1", "o21ai_1"), ("xor2_1", "xnor2_1"),
]
SWAP = {}
for first, second in PAIRS:
    SWAP["sg13g2_" + first] = "sg13g2_" + second
    SWAP["sg13g2_" + second] = "sg13g2_" + first

# xor2 drives X and xnor2 drives Y
RENAMED_OUTPUT = {"sg13g2_xor2_1": ("X", "Y"), "sg13g2_xnor2_1": ("Y", "X")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="net of the register's Q, e.g. u_a.b_q[3]")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    cells = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        kind, name = found.group(1), found.group(2).strip()
        if kind in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        cells[name] = (kind, pins, found.span())
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin].lstrip("\\")] = name

    register = drivers.get(args.register)
    if register is None or "D" not in cells[register][1]:
        sys.exit(f"plant_fault: no flop drives {args.register} in {args.netlist}")

    # First swappable gate in the cone of D
    queue = deque([(cells[register][1]["D"], 0)])
    seen = set()
    target = None
    while queue and target is None:
        net, depth = queue.popleft()
        driver = drivers.get(net.lstrip("\\"))
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        kind, pins, _ = cells[driver]
        if kind in SWAP:
            target = (driver, depth)
            break
        if SEQUENTIAL.match(kind):
            continue
        step = 0 if PASS.match(kind) else 1
        for pin, source in pins.items():
            if pin not in OUTPUTS:
                queue.append((source, depth + step))
    if target is None:
        sys.exit(f"plant_fault: no gate with a partner in the cone of {args.register}")

    name, depth = target
    kind, _, (start, end) = cells[name]
    instance = text[start:end]
    changed = instance.replace(kind, SWAP[kind], 1)
    if kind in RENAMED_OUTPUT:
        old, new = RENAMED_OUTPUT[kind]
        changed, count = re.subn(r"\." + old + r"\(", "." + new + "(", changed)
        if count != 1:
            sys.exit(f"plant_fault: {name} has {count} pins {old}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"plant_fault: {name} {kind} made {SWAP[kind]}, gate depth {depth} in the cone of {args.register}")


if __name__ == "__main__":
    main()
