#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py    Scan chains traced from a placed DEF
# ------------------------------------------------------------------
"""Run as python3 scripts/scan_chains.py DEF --lef CELLS.lef -o OUT.

Each chain is followed from its scan_in port through buffers to the
scan input of the next flop or lockup latch, and on from that cell's
output, until it reaches the gate that drives its scan_out port.
Spare flops (named spare_...) are left out by name and listed in
comment lines, and a chain that reaches one fails.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

CHAIN_PORT = re.compile(r"^scan_in\[(\d+)\]$")
BRANCH_NET = re.compile(r"clock_(sw|se|nw|ne)_")
SPARES     = re.compile(r"^spare_")


class Failure(Exception):
    pass


# ==================================================================
# LEF and DEF reading
# ==================================================================
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return masters, sites


def sections(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure("DEF has no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [
        (int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    ]
    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise Failure("unparsed component: %s" % item[:80])
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(1)), int(place.group(2))) if place else None
        components[match.group(1)] = {"master": match.group(2), "location": location}
    pins = {}
    for item in sections(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+ NET (\S+)", item)
        if not match:
            raise Failure("unparsed pin: %s" % item[:80])
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[match.group(1)] = {
            "net": match.group(2),
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    nets = {}
    for item in sections(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise Failure("unparsed net: %s" % item[:80])
        head = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return units, rows, components, pins, nets


def plain(name):
    return name.replace("\\", "")


# ==================================================================
# Netlist view
# ==================================================================
class Design:
    def __init__(self, def_path, lef_paths):
        self.masters, sites = read_lef(lef_paths)
        self.units, rows, self.components, self.pins, nets = read_def(def_path)
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, members in nets.items():
            for owner, pin in members:
                if owner == "PIN":
                    if net in self.driver and self.driver[net][0] != "PIN":
                        continue
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.net_of[(owner, pin)] = net
                if self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        # The quadrant lines are the core's middle lines, so the core's top
        # needs the row height from the technology LEF's site.
        if not sites:
            raise Failure("no SITE in the LEF files, so the core's top edge is unknown")
        height = max(size[1] for size in sites.values()) * self.units
        self.core = (
            min(row[0] for row in rows),
            min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows),
            max(row[1] for row in rows) + height,
        )

    def master(self, component):
        name = self.components[component]["master"]
        if name not in self.masters:
            raise Failure("no LEF for %s (%s)" % (name, component))
        return self.masters[name]

    def direction(self, component, pin):
        name = self.components[component]["master"]
        if name not in self.masters:
            return "INPUT"
        return self.masters[name]["pins"].get(pin, "INPUT")

    def has_pin(self, component, pin):
        name = self.components[component]["master"]
        return name in self.masters and pin in self.masters[name]["pins"]

    def inputs(self, component):
        return [p for p, d in self.master(component)["pins"].items() if d == "INPUT"]

    def is_buffer(self, component):
        pins = self.master(component)["pins"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        name = self.components[component]["master"]
        return len(outputs) == 1 and len(self.inputs(component)) == 1 and ("buf" in name or "dly" in name)

    def is_inverter(self, component):
        return "_inv_" in self.components[component]["master"]

    def centre(self, component):
        x, y = self.components[component]["location"]
        width, height = self.master(component)["size"]
        return (x + width * self.units / 2, y + height * self.units / 2)

    def output_net(self, component):
        for pin, direction in self.master(component)["pins"].items():
            if direction == "OUTPUT" and (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None

    def source(self, net):
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not (self.is_buffer(driver[0]) or self.is_inverter(driver[0])):
                return driver or ("", "")
            net = self.net_of.get((driver[0], self.inputs(driver[0])[0]))
        return ("", "")

    # Root of a clock, through buffers, inverters and clock gates, the
    # gate nearest that root, and the quadrant branch that a built tree
    # names on the way
    def clock_root(self, net):
        seen = set()
        gate = None
        branch = None
        while net not in seen:
            seen.add(net)
            found = BRANCH_NET.search(net)
            if found:
                branch = found.group(1)
            driver = self.driver.get(net)
            if driver is None:
                raise Failure("clock net %s has no driver" % net)
            owner, pin = driver
            if owner == "PIN":
                return ("port", pin), gate, branch
            if self.has_pin(owner, "GCLK") and pin == "GCLK":
                gate = owner
                net = self.net_of[(owner, "CLK")]
                continue
            inputs = [p for p in self.inputs(owner) if (owner, p) in self.net_of]
            if len(inputs) == 1:
                net = self.net_of[(owner, inputs[0])]
                continue
            return ("cell", owner), gate, branch
        raise Failure("clock net %s loops" % net)

    # Scan loads of a net, through buffers and inverters; a load behind
    # an odd number of inverters is refused
    def scan_loads(self, net, gates):
        found = []
        queue = [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            for owner, pin in self.loads.get(current, []):
                scan = owner in gates or pin == "SCD" or (pin == "D" and self.has_pin(owner, "GATE_N"))
                if scan and inverted:
                    raise Failure("scan load %s/%s behind an inverter" % (owner, pin))
                if scan:
                    found.append((owner, pin))
                elif self.has_pin(owner, "A") and (self.is_buffer(owner) or self.is_inverter(owner)):
                    output = self.output_net(owner)
                    if output:
                        queue.append((output, inverted ^ self.is_inverter(owner)))
        return found


# ==================================================================
# Chains
# ==================================================================
def trace(design):
    scan_cells = [c for c in design.components if design.has_pin(c, "SCD") and design.has_pin(c, "SCE")]
    spares = [c for c in scan_cells if SPARES.match(plain(c))]
    flops = [c for c in scan_cells if not SPARES.match(plain(c))]
    latches = [c for c in design.components if design.has_pin(c, "GATE_N")]
    root = {}
    gate = {}
    branch = {}
    for cell in flops + latches:
        clock = design.net_of.get((cell, "CLK" if cell in flops else "GATE_N"))
        if clock is None:
            raise Failure("%s has no clock" % cell)
        root[cell], gate[cell], branch[cell] = design.clock_root(clock)
    counts = Counter(root[cell] for cell in flops)
    core_root = counts.most_common(1)[0][0]
    if core_root[0] != "port":
        raise Failure("core clock does not come from a port")
    middle_x = (design.core[0] + design.core[2]) / 2
    middle_y = (design.core[1] + design.core[3]) / 2

    def domain(cell):
        kind, name = root[cell]
        # Once the tree is built a cell is on the branch that its clock
        # passes; before, a cell behind a clock gate is on the gate's.
        if root[cell] == core_root and branch[cell]:
            return "%s_%s" % (name, branch[cell])
        if root[cell] == core_root:
            x, y = design.centre(gate[cell] or cell)
            return "%s_%s%s" % (name, "s" if y < middle_y else "n", "w" if x < middle_x else "e")
        if kind == "cell":
            for pin in design.inputs(name):
                net = design.net_of.get((name, pin))
                driver = design.driver.get(net)
                if driver and driver[0] == "PIN" and driver[1] != core_root[1]:
                    return driver[1]
        return name

    # The gate in front of each scan_out, past any port buffer
    gate_of = {}
    for port, info in design.pins.items():
        if port.startswith("scan_out["):
            driver = design.source(info["net"])
            if driver == ("", ""):
                driver = None
            if driver and driver[0] == "PIN":
                continue
            if driver is None:
                raise Failure("%s has no driver" % port)
            gate_of[driver[0]] = port

    chains = []
    ports = sorted((int(m.group(1)), p) for p in design.pins for m in [CHAIN_PORT.match(p)] if m)
    for index, port in ports:
        net = design.pins[port]["net"]
        cells = []
        visited = set()
        while True:
            loads = design.scan_loads(net, gate_of)
            if len(loads) != 1:
                raise Failure("chain %d: net %s has %d scan loads %s" % (index, net, len(loads), loads[:4]))
            owner, pin = loads[0]
            if SPARES.match(plain(owner)):
                raise Failure("chain %d reaches spare flop %s" % (index, plain(owner)))
            if owner in gate_of:
                end = (owner, pin, gate_of[owner])
                for other in design.inputs(owner):
                    if other != pin and design.source(design.net_of.get((owner, other)))[0] != "PIN":
                        raise Failure("chain %d ends on %s/%s, whose %s does not come from a port"
                                      % (index, owner, pin, other))
                break
            if owner in visited:
                raise Failure("chain %d loops at %s" % (index, owner))
            visited.add(owner)
            x, y = design.centre(owner)
            cells.append({
                "cell": owner,
                "master": design.components[owner]["master"],
                "kind": "flop" if owner in flops else "latch",
                "input": pin,
                "output": "Q",
                "domain": domain(owner),
                "x": x / design.units,
                "y": y / design.units,
            })
            net = design.net_of.get((owner, "Q"))
            if net is None:
                raise Failure("chain %d: %s has no output net" % (index, owner))
        expected = port.replace("scan_in", "scan_out")
        if end[2] != expected:
            raise Failure("chain %d from %s ends on %s" % (index, port, end[2]))
        chains.append({"index": index, "scan_in": port, "scan_out": end[2], "gate": end[0],
                       "gate_pin": end[1], "cells": cells})
    stitched = set(cell["cell"] for chain in chains for cell in chain["cells"] if cell["kind"] == "flop")
    if len(stitched) != len(flops):
        missing = sorted(plain(cell) for cell in flops if cell not in stitched)
        raise Failure("%d of %d scan flops are on a chain, off the chains %s"
                      % (len(stitched), len(flops), " ".join(missing[:4])))
    spare_cells = []
    for cell in sorted(spares, key=plain):
        x, y = design.centre(cell)
        spare_cells.append((plain(cell), design.components[cell]["master"], x / design.units, y / design.units))
    return chains, len(flops), spare_cells


# Counts and spares go in comment lines, which every reader of the
# description skips.
def write(chains, flops, spare_cells, source, path):
    lines = [
        "# Scan chains of %s" % source,
        "# chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES",
        "# POSITION KIND CELL MASTER INPUT OUTPUT DOMAIN X Y (um, cell centre)",
        "# end GATE PIN SCAN_OUT",
        "# scan flops %d in the layout" % flops,
        "# spare flops %d, not stitched" % len(spare_cells),
    ]
    lines += ["# spare %s %s %.2f %.2f" % cell for cell in spare_cells]
    lines.append("chains %d" % len(chains))
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        latches = len(chain["cells"]) - flops
        lines.append("chain %d %s %s %d %d" % (chain["index"], chain["scan_in"], chain["scan_out"], flops, latches))
        for position, cell in enumerate(chain["cells"]):
            lines.append("%d %s %s %s %s %s %s %.2f %.2f" % (
                position, cell["kind"], plain(cell["cell"]), cell["master"], cell["input"],
                cell["output"], cell["domain"], cell["x"], cell["y"]))
        lines.append("end %s %s %s" % (plain(chain["gate"]), chain["gate_pin"], chain["scan_out"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        design = Design(args.def_file, args.lef)
        chains, flops, spare_cells = trace(design)
    except (Failure, OSError, KeyError, AttributeError, ValueError) as error:
        print("scan_chains: %s" % error, file=sys.stderr)
        return 1
    write(chains, flops, spare_cells, args.def_file, args.output)
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        print("chain %2d %s -> %s: %d flops, %d latches" % (
            chain["index"], chain["scan_in"], chain["scan_out"], flops, len(chain["cells"]) - flops))
    print("spare flops: %d, not stitched" % len(spare_cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
