#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_sizes.py    Cells and flops of each unit in a netlist
# ------------------------------------------------------------------
"""Counts cells, area and flops of each kept unit of a synthesized
netlist, through the levels below it, for the size table by unit."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    if not areas:
        sys.exit(f"unit_sizes: no cell areas in {path}")
    return areas


def read_modules(path):
    modules = {}
    name = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        found = re.match(r"\s*module\s+(\S+?)\s*[(;]?\s*$", line) or re.match(r"\s*module\s+(\S+)\s*\(", line)
        if found:
            name = found.group(1)
            modules[name] = []
            continue
        if re.match(r"\s*endmodule", line):
            name = None
            continue
        found = re.match(r"\s*(\\?\S+)\s+(\\\S+|\w[\w\[\]$.]*)\s*\($", line)
        if name and found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            modules[name].append((found.group(1), found.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"unit_sizes: no modules in {path}")
    return modules


def totals(module, modules, areas, memo):
    if module in memo:
        return memo[module]
    cells = flops = 0
    area = 0.0
    for kind, _ in modules[module]:
        if kind in modules:
            sub = totals(kind, modules, areas, memo)
            cells += sub[0]
            flops += sub[1]
            area += sub[2]
        elif MACRO.match(kind):
            continue
        elif kind in areas:
            cells += 1
            flops += bool(FLOP.match(kind))
            area += areas[kind]
        else:
            sys.exit(f"unit_sizes: cell {kind} in {module} has no area in the library")
    memo[module] = (cells, flops, area)
    return memo[module]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="newent_flc")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_sizes: top {args.top} not in {args.netlist}")
    memo = {}

    # Units under the top, and the lanes and closer under the matcher
    rows = []
    glue = [0, 0, 0.0]
    for kind, instance in modules[args.top]:
        if kind in modules:
            rows.append((instance, kind, totals(kind, modules, areas, memo)))
        elif not MACRO.match(kind):
            glue[0] += 1
            glue[1] += bool(FLOP.match(kind))
            glue[2] += areas[kind]
    expanded = []
    for instance, kind, figures in rows:
        inner = [(f"{instance}.{sub}", sub_kind) for sub_kind, sub in modules[kind] if sub_kind in modules]
        if inner and kind.startswith("flc_matcher"):
            own = list(figures)
            for name, sub_kind in inner:
                sub = totals(sub_kind, modules, areas, memo)
                expanded.append((name, sub_kind, sub))
                own = [own[0] - sub[0], own[1] - sub[1], own[2] - sub[2]]
            expanded.append((instance, kind, tuple(own)))
        else:
            expanded.append((instance, kind, figures))
    expanded.append(("top level", "", tuple(glue)))

    width = max(len(name) for name, _, _ in expanded)
    print(f"{'Instance':<{width}}  {'Cells':>7}  {'Flops':>6}  {'Area (um2)':>11}")
    total = [0, 0, 0.0]
    for name, _, figures in expanded:
        print(f"{name:<{width}}  {figures[0]:>7}  {figures[1]:>6}  {figures[2]:>11.1f}")
        total = [total[0] + figures[0], total[1] + figures[1], total[2] + figures[2]]
    print(f"{'Total':<{width}}  {total[0]:>7}  {total[1]:>6}  {total[2]:>11.1f}")


if __name__ == "__main__":
    main()
