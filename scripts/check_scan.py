#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py    Scan chain count, balance, hops and crossings
# ------------------------------------------------------------------
"""Run as python3 scripts/check_scan.py CHAINS [--chains 16] [--hop 150].

CHAINS is the description written by scan_chains.py. The exit code is
non-zero on any failed rule and on any line that cannot be read. Every
scan flop that the description counts in the layout must be on a chain.
Spare flops are counted apart, must be named spare_... and must be on
no chain. tests/cases/scan_chains_spares_bad.txt fails on both.
"""

import argparse
import re
import sys

SYNC         = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.")
SPARES       = re.compile(r"^spare_")
LAYOUT_FLOPS = re.compile(r"^#\s*scan flops (\d+) in the layout\s*$")
SPARE_COUNT  = re.compile(r"^#\s*spare flops (\d+), not stitched\s*$")
SPARE_FLOP   = re.compile(r"^#\s*spare (\S+) \S+ -?[\d.]+ -?[\d.]+\s*$")


class Failure(Exception):
    pass


# ==================================================================
# Reading
# ==================================================================
def read(path):
    declared = None
    chains = []
    current = None
    layout = {"flops": None, "spares": None, "spare_cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0].startswith("#"):
                for key, pattern in (("flops", LAYOUT_FLOPS), ("spares", SPARE_COUNT)):
                    match = pattern.match(line)
                    if match:
                        layout[key] = int(match.group(1))
                match = SPARE_FLOP.match(line)
                if match:
                    layout["spare_cells"].append(match.group(1))
                continue
            if not words:
                continue
            if words[0] == "chains" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "chain" and len(words) == 6:
                current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[4]), "latches": int(words[5]), "cells": [], "closed": False}
                chains.append(current)
            elif words[0] == "end" and len(words) == 4 and current is not None:
                current["closed"] = True
            elif len(words) == 9 and words[0].isdigit() and current is not None:
                current["cells"].append({
                    "kind": words[1], "cell": words[2], "domain": words[6],
                    "x": float(words[7]), "y": float(words[8]),
                })
            else:
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if declared is None:
        raise Failure("%s has no chains line" % path)
    return declared, chains, layout


# ==================================================================
# Rules
# ==================================================================
def check(declared, chains, expected, hop_limit):
    errors = []
    if declared != expected or len(chains) != expected:
        errors.append("%d chains declared and %d listed, %d wanted" % (declared, len(chains), expected))

    lengths = []
    longest = (0.0, "")
    for chain in chains:
        name = "chain %d" % chain["index"]
        cells = chain["cells"]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        latches = [cell for cell in cells if cell["kind"] == "latch"]
        lengths.append(len(flops))
        if not chain["closed"]:
            errors.append("%s has no end line" % name)
        if chain["scan_out"] != chain["scan_in"].replace("scan_in", "scan_out"):
            errors.append("%s runs from %s to %s" % (name, chain["scan_in"], chain["scan_out"]))
        if len(flops) != chain["flops"] or len(latches) != chain["latches"]:
            errors.append("%s lists %d flops and %d latches, its header %d and %d"
                          % (name, len(flops), len(latches), chain["flops"], chain["latches"]))
        if not flops:
            errors.append("%s holds no flop" % name)
            continue
        if cells[-1]["kind"] == "flop" and SYNC.search(cells[-1]["cell"]):
            errors.append("%s ends on synchronizer flop %s" % (name, cells[-1]["cell"]))
        for before, after in zip(cells, cells[1:]):
            if after["kind"] == "latch" and before["kind"] == "flop" and SYNC.search(before["cell"]):
                errors.append("%s: synchronizer flop %s feeds lockup latch %s" % (name, before["cell"], after["cell"]))
            if before["kind"] == "latch" or after["kind"] == "latch":
                continue
            hop = abs(before["x"] - after["x"]) + abs(before["y"] - after["y"])
            if hop > longest[0]:
                longest = (hop, "%s, %s to %s" % (name, before["cell"], after["cell"]))
            if hop > hop_limit:
                errors.append("%s: hop of %.1f um from %s to %s without a lockup latch"
                              % (name, hop, before["cell"], after["cell"]))
            if before["domain"] != after["domain"]:
                errors.append("%s: %s (%s) to %s (%s) without a lockup latch"
                              % (name, before["cell"], before["domain"], after["cell"], after["domain"]))

    if lengths and max(lengths) - min(lengths) > 1:
        errors.append("chains hold %d to %d flops, more than one apart" % (min(lengths), max(lengths)))
    return errors, lengths, longest


# Flops off the chains and spare flops, from the layout's counts
def check_layout(chains, layout):
    errors = []
    stitched = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "flop")
    if layout["flops"] is None or layout["spares"] is None:
        errors.append("no count of the layout's scan flops or spare flops, so flops off the chains are not checked")
    elif stitched != layout["flops"]:
        errors.append("%d of the layout's %d scan flops are on a chain" % (stitched, layout["flops"]))
    if layout["spares"] is not None and layout["spares"] != len(layout["spare_cells"]):
        errors.append("%d spare flops counted and %d listed" % (layout["spares"], len(layout["spare_cells"])))
    for name in layout["spare_cells"]:
        if not SPARES.match(name):
            errors.append("spare flop %s is not named spare_" % name)
    for chain in chains:
        for cell in chain["cells"]:
            if SPARES.match(cell["cell"]):
                errors.append("chain %d holds spare flop %s" % (chain["index"], cell["cell"]))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hop", type=float, default=150.0)
    args = parser.parse_args()
    try:
        declared, chains, layout = read(args.chains_file)
    except (Failure, OSError, ValueError) as error:
        print("check_scan: FAIL: %s" % error)
        return 1
    errors, lengths, longest = check(declared, chains, args.chains, args.hop)
    errors += check_layout(chains, layout)
    latches = sum(chain["latches"] for chain in chains)
    if lengths:
        print("check_scan: %d chains, %d to %d flops, %d lockup latches, longest hop %.1f um (%s)"
              % (len(chains), min(lengths), max(lengths), latches, longest[0], longest[1]))
    if layout["spares"] is not None:
        print("check_scan: spare flops: %d, not stitched" % layout["spares"])
    for error in errors:
        print("check_scan: FAIL: %s" % error)
    if errors:
        return 1
    print("check_scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
