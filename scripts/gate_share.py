#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_share.py    Share of flops behind a clock gate
# ------------------------------------------------------------------
"""Traces each flop's clock pin of a gate-level netlist back through
buffers and inverters, and counts the flops whose clock passes a clock
gate."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    drivers = {}
    flops = []
    cells = {}
    for found in INSTANCE.finditer(text):
        kind, name, body = found.group(1), found.group(2).strip(), found.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
        if FLOP.match(kind):
            if "CLK" not in pins:
                sys.exit(f"gate_share: flop {name} has no clock pin")
            flops.append(name)
    if not flops:
        sys.exit(f"gate_share: no flops in {args.netlist}")

    gates = set()
    gated = 0
    for flop in flops:
        net = cells[flop][1]["CLK"]
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                break
            kind, pins = cells[driver]
            if GATE.match(kind):
                gated += 1
                gates.add(driver)
                break
            if not PASS.match(kind) or "A" not in pins:
                break
            net = pins["A"]
        else:
            sys.exit(f"gate_share: clock of {flop} does not end within 100 cells")

    print(f"flops           {len(flops)}")
    print(f"gates           {len(gates)}")
    print(f"flops_gated     {gated}")
    print(f"gated_share_pct {100.0 * gated / len(flops):.1f}")


if __name__ == "__main__":
    main()
