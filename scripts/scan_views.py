#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_views.py    STIL scan structures and chain table
# ------------------------------------------------------------------
"""Run as python3 scripts/scan_views.py CHAINS NETLIST --stil OUT.stil --table OUT.txt.

CHAINS is the description written by scan_chains.py and NETLIST the
final netlist. Every hop of every chain is followed again in the
netlist, through buffers and inverters, to count its inversions, and
every scan cell's clock is followed back to the shift clock port to
find its active edge.
"""

import argparse
import re
import sys
from collections import defaultdict

SHIFT_CLOCK = "clk"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Cells that a scan or clock path may pass, with the input it follows
# and whether the cell inverts. Anything else on such a path stops the
# script.
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate\w*|dlymetal\w*)_\d+$"), ("A",), False),
    (re.compile(r"^sg13g2_inv_\d+$"), ("A",), True),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), ("CLK",), False),
    (re.compile(r"^sg13g2_mux2_\d+$"), ("A0", "A1"), False),
]
# Scan cells: clock pin, scan input and the edge or phase at which the
# clock pin acts
SCAN_CELLS = {
    "sg13g2_sdfrbpq_1": ("CLK", "SCD", "rising"),
    "sg13g2_sdfrbpq_2": ("CLK", "SCD", "rising"),
    "sg13g2_sdfrbp_1": ("CLK", "SCD", "rising"),
    "sg13g2_sdfrbp_2": ("CLK", "SCD", "rising"),
    "sg13g2_dllrq_1": ("GATE_N", "D", "low"),
}
INVERTED_PHASE = {"rising": "falling", "falling": "rising", "low": "high", "high": "low"}
# The gate in front of each scan_out port, with whether it inverts
END_GATES = [
    (re.compile(r"^sg13g2_(and\d|or\d|buf)_\d+$"), False),
    (re.compile(r"^sg13g2_(nand\d|nor\d|inv)_\d+$"), True),
]


class Failure(Exception):
    pass


# ==================================================================
# Reading
# ==================================================================
def read_chains(path):
    chains = []
    declared = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chains" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "chain" and len(words) == 6:
                current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[4]), "latches": int(words[5]), "cells": [], "end": None}
                chains.append(current)
            elif words[0] == "end" and len(words) == 4 and current is not None:
                current["end"] = {"cell": words[1], "pin": words[2], "port": words[3]}
                current = None
            elif words[0].isdigit() and len(words) == 9 and current is not None:
                if int(words[0]) != len(current["cells"]):
                    raise Failure("%s:%d: position %s out of order" % (path, number, words[0]))
                current["cells"].append({"kind": words[1], "cell": words[2], "master": words[3],
                                         "input": words[4], "output": words[5], "domain": words[6]})
            else:
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    if declared is None or declared != len(chains):
        raise Failure("%s declares %s chains and lists %d" % (path, declared, len(chains)))
    for chain in chains:
        if chain["end"] is None:
            raise Failure("chain %d has no end line" % chain["index"])
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        if flops != chain["flops"] or len(chain["cells"]) - flops != chain["latches"]:
            raise Failure("chain %d counts do not match its cells" % chain["index"])
    return chains


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
        if not module:
            raise Failure("%s has no module %s" % (path, top))
        body = module.group(2)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for master, name, pins in instance.findall(body):
            name = plain(name)
            pin_nets = {}
            for pin, net in connection.findall(pins):
                net = plain(net)
                if not net:
                    continue
                pin_nets[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, pin_nets)
        # Port nets keep the port's name; a bus bit is written s[3].
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        if not self.cells:
            raise Failure("%s has no cell instances in %s" % (path, top))

    def master(self, name):
        if name not in self.cells:
            raise Failure("cell %s is not in the netlist" % name)
        return self.cells[name][0]

    def net(self, name, pin):
        nets = self.cells[name][1] if name in self.cells else {}
        if pin not in nets:
            raise Failure("%s/%s is not connected in the netlist" % (name, pin))
        return nets[pin]


def pass_cell(master):
    for pattern, inputs, inverts in PASS_CELLS:
        if pattern.match(master):
            return inputs, inverts
    return None


# ==================================================================
# Tracing
# ==================================================================
# Inversions from a source net to a load net through buffers and
# inverters alone; None where the load does not come from the source
def inversions_between(netlist, source, net):
    inverted = 0
    seen = set()
    while net != source:
        if net in seen:
            raise Failure("scan path loops at net %s" % net)
        seen.add(net)
        owner, pin = netlist.driver.get(net, (None, None))
        if owner is None or owner == "PORT":
            return None
        passing = pass_cell(netlist.master(owner))
        if passing is None or len(passing[0]) != 1:
            return None
        inverted ^= passing[1]
        net = netlist.net(owner, passing[0][0])
    return inverted


# Parity of the shift clock at a net; every path back to the clock port
# must agree
def clock_parity(netlist, net, cache):
    if net in cache:
        if cache[net] == "busy":
            raise Failure("clock path loops at net %s" % net)
        return cache[net]
    cache[net] = "busy"
    owner, pin = netlist.driver.get(net, (None, None))
    if owner == "PORT":
        result = frozenset({False}) if pin == SHIFT_CLOCK else frozenset()
    elif owner is None:
        raise Failure("clock net %s has no driver" % net)
    else:
        passing = pass_cell(netlist.master(owner))
        if passing is None:
            raise Failure("clock net %s comes from %s (%s), which the script does not follow"
                          % (net, owner, netlist.master(owner)))
        inputs, inverts = passing
        result = frozenset()
        for name in inputs:
            result |= {parity ^ inverts for parity in clock_parity(netlist, netlist.net(owner, name), cache)}
    cache[net] = result
    return result


def describe(chains, netlist):
    cache = {}
    for chain in chains:
        source = chain["scan_in"]
        if netlist.ports.get(source) != "input" or netlist.ports.get(chain["scan_out"]) != "output":
            raise Failure("chain %d: %s or %s is not a port of the netlist"
                          % (chain["index"], source, chain["scan_out"]))
        for position, cell in enumerate(chain["cells"]):
            # Repair after placement may have resized the cell, so the
            # netlist's master is the one described.
            master = netlist.master(cell["cell"])
            cell["master"] = master
            if master not in SCAN_CELLS:
                raise Failure("%s: no clock and scan pins known for %s" % (cell["cell"], master))
            clock_pin, scan_pin, phase = SCAN_CELLS[master]
            if scan_pin != cell["input"]:
                raise Failure("%s enters the chain on %s, not %s" % (cell["cell"], cell["input"], scan_pin))
            inverted = inversions_between(netlist, source, netlist.net(cell["cell"], scan_pin))
            if inverted is None:
                raise Failure("chain %d position %d: %s/%s is not fed from %s in the netlist"
                              % (chain["index"], position, cell["cell"], scan_pin, source))
            cell["inverted"] = bool(inverted)
            parities = clock_parity(netlist, netlist.net(cell["cell"], clock_pin), cache)
            if len(parities) != 1:
                raise Failure("%s/%s is %s from %s" % (
                    cell["cell"], clock_pin, "not reached" if not parities else "reached both ways", SHIFT_CLOCK))
            cell["phase"] = INVERTED_PHASE[phase] if min(parities) else phase
            source = netlist.net(cell["cell"], cell["output"])

        # Into the gate in front of scan_out, then on to the port
        end = chain["end"]
        master = netlist.master(end["cell"])
        gate = [inverts for pattern, inverts in END_GATES if pattern.match(master)]
        if not gate:
            raise Failure("chain %d ends on %s (%s), which the script does not follow"
                          % (chain["index"], end["cell"], master))
        inverted = inversions_between(netlist, source, netlist.net(end["cell"], end["pin"]))
        after = None
        for pin, net in netlist.cells[end["cell"]][1].items():
            if pin in OUTPUT_PINS:
                after = inversions_between(netlist, net, chain["scan_out"])
        if inverted is None or after is None:
            raise Failure("chain %d: the last cell does not reach %s through %s"
                          % (chain["index"], chain["scan_out"], end["cell"]))
        chain["out_inverted"] = bool(inverted ^ gate[0] ^ after)
        total = sum(cell["inverted"] for cell in chain["cells"]) + chain["out_inverted"]
        chain["inversion"] = total % 2


# ==================================================================
# Writing
# ==================================================================
def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def quoted(name):
    return '"%s"' % name.replace('"', '\\"')


def write_stil(chains, netlist, top, path):
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        "    Title %s;" % quoted("%s scan chains" % top),
        "}",
        "",
        "Signals {",
    ]
    for port in sorted(netlist.ports, key=port_order):
        direction = {"input": "In", "output": "Out", "inout": "InOut"}[netlist.ports[port]]
        lines.append("    %s %s;" % (quoted(port), direction))
    lines += [
        "}",
        "",
        "SignalGroups {",
        "    _si = '%s';" % "+".join(quoted(chain["scan_in"]) for chain in chains),
        "    _so = '%s';" % "+".join(quoted(chain["scan_out"]) for chain in chains),
        "}",
        "",
        "// Shift with scan_mode and scan_en at 1. Lockup latches add no",
        "// shift cycle and are not listed as scan cells.",
        "ScanStructures {",
    ]
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        lines += [
            "    ScanChain %s {" % quoted("chain%d" % chain["index"]),
            "        ScanLength %d;" % len(flops),
            "        ScanIn %s;" % quoted(chain["scan_in"]),
            "        ScanOut %s;" % quoted(chain["scan_out"]),
            "        ScanInversion %d;" % chain["inversion"],
            "        ScanMasterClock %s;" % quoted(SHIFT_CLOCK),
            "        ScanCells",
        ]
        # An inversion on a latch's hop belongs to the next flop's hop.
        pending = False
        for cell in chain["cells"]:
            pending ^= cell["inverted"]
            if cell["kind"] != "flop":
                continue
            lines.append("            %s%s" % ("! " if pending else "", quoted(cell["cell"])))
            pending = False
        pending ^= chain["out_inverted"]
        lines.append("            ! ;" if pending else "            ;")
        lines.append("    }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(chains, top, source, path):
    lines = ["Scan chains of %s, from %s" % (top, source), ""]
    lines.append("%-8s %-14s %-14s %6s %8s %10s" % ("Chain", "Scan in", "Scan out", "Flops", "Latches", "Inversion"))
    for chain in chains:
        latches = len(chain["cells"]) - chain["flops"]
        lines.append("%-8s %-14s %-14s %6d %8d %10s" % ("chain%d" % chain["index"], chain["scan_in"],
                     chain["scan_out"], chain["flops"], latches, "yes" if chain["inversion"] else "no"))
    lines += ["", "Cells from scan in to scan out. Bit counts flops only; a lockup",
              "latch is transparent while its clock is low and adds no shift cycle.",
              "Inverted marks an odd number of inverters on the hop into the cell.", ""]
    width = max(len(cell["cell"]) for chain in chains for cell in chain["cells"])
    header = "%-8s %5s %5s %-6s %-*s %-18s %-8s %-8s %s" % (
        "Chain", "Cell", "Bit", "Kind", width, "Instance", "Master", "Clock", "Edge", "Inverted")
    lines.append(header)
    lines.append("-" * len(header))
    for chain in chains:
        bit = 0
        for position, cell in enumerate(chain["cells"]):
            shown = str(bit) if cell["kind"] == "flop" else "-"
            kind = "flop" if cell["kind"] == "flop" else "lockup"
            edge = cell["phase"] if cell["kind"] == "flop" else "open %s" % cell["phase"]
            lines.append("%-8s %5d %5s %-6s %-*s %-18s %-8s %-8s %s" % (
                "chain%d" % chain["index"], position, shown, kind, width, cell["cell"], cell["master"],
                SHIFT_CLOCK, edge, "yes" if cell["inverted"] else "no"))
            bit += cell["kind"] == "flop"
        lines.append("%-8s %5s %5s %-6s %-*s %-18s %-8s %-8s %s" % (
            "chain%d" % chain["index"], "out", "-", "port", width, chain["scan_out"], "", "", "",
            "yes" if chain["out_inverted"] else "no"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="newent_flc")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    try:
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist, args.top)
        describe(chains, netlist)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("scan_views: %s" % error, file=sys.stderr)
        return 1
    write_stil(chains, netlist, args.top, args.stil)
    write_table(chains, args.top, args.netlist, args.table)
    flops = sum(chain["flops"] for chain in chains)
    latches = sum(len(chain["cells"]) - chain["flops"] for chain in chains)
    inverted = sum(chain["inversion"] for chain in chains)
    print("scan_views: %d chains, %d flops, %d lockup latches, %d inverting chains, longest %d"
          % (len(chains), flops, latches, inverted, max(chain["flops"] for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
