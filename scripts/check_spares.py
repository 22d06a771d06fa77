#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py    Spare clusters and revision cells of a layout
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

REACH_UM       = 150.0
AREA_PCT       = (1.5, 3.0)
TIE_LOADS      = 8
PARTNER_UM     = 10.0
SAMPLE_UM      = 5.0
SHOWN          = 10

# Master and count of each kind in one cluster
CLUSTER = {
    "nand2":   ("sg13g2_nand2_1",   2),
    "nor2":    ("sg13g2_nor2_1",    2),
    "inv":     ("sg13g2_inv_2",     2),
    "a21oi":   ("sg13g2_a21oi_1",   1),
    "o21ai":   ("sg13g2_o21ai_1",   1),
    "mux2":    ("sg13g2_mux2_1",    1),
    "xor2":    ("sg13g2_xor2_1",    1),
    "buf":     ("sg13g2_buf_4",     1),
    "sdfrbpq": ("sg13g2_sdfrbpq_1", 1),
    "tielo":   ("sg13g2_tielo",     4),
}
SPARE_NAME     = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
PARTNER_NAME   = re.compile(r"^spare_revision_(\d+)$")
REVISION_BIT   = re.compile(r"u_revision\.g_bit\\?\[(\d+)\\?\]")
TIES           = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CLOCK_GATES    = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_BUFFERS  = re.compile(r"^(clkbuf_|clock_gate_buffer)")
FILL_NAMES     = re.compile(r"^sg13g2_(fill|decap)_")
PIN_PAIR       = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DIRECTIONS     = {"INPUT": "in", "OUTPUT": "out"}
ROTATED        = ("E", "W", "FE", "FW")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ==================================================================
# LEF and DEF
# ==================================================================
def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        owner = pin = None
        skipped = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                    skipped = words[0] != "END"
                if len(words) < 2 or skipped:
                    continue
                if words[0] in ("MACRO", "SITE") and owner is None:
                    owner, pin = words[1], None
                    entry = {"size": None, "class": "", "in": set(), "out": set()}
                    (cells if words[0] == "MACRO" else sites)[owner] = entry
                elif words[0] == "END" and words[1] in (pin, owner):
                    pin, owner = None, (None if words[1] == owner else owner)
                elif owner and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] in DIRECTIONS:
                    entry[DIRECTIONS[words[1]]].add(pin)
                elif owner and not pin and words[0] == "CLASS":
                    entry["class"] = " ".join(words[1:3])
                elif owner and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    entry["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise ParseError("no macros in %s" % " ".join(paths))
    for name, entry in list(cells.items()) + list(sites.items()):
        if entry["size"] is None:
            raise ParseError("LEF %s has no SIZE" % name)
    return cells, sites


def read_def(path):
    layout = {"units": None, "rows": [], "cells": {}, "nets": {}, "scan": "", "blockages": []}
    section, net, text, expected, read = None, None, "", 0, 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = float(words[3])
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS", "SCANCHAINS", "BLOCKAGES") and len(words) >= 2:
                    section, expected, read = words[0], int(words[1]), 0
            elif words[0] == "END" and words[1:2] == [section]:
                if section != "SCANCHAINS" and read != expected:
                    raise ParseError("%s lists %d %s, %d read" % (path, expected, section, read))
                section = None
            elif section == "SCANCHAINS":
                layout["scan"] += line
            elif section in ("COMPONENTS", "BLOCKAGES"):
                text += " " + line.strip()
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        read_component(layout["cells"], text.split())
                    else:
                        layout["blockages"].append(text.split())
                    text, read = "", read + 1
            else:
                if words[0] == "-":
                    net = layout["nets"][words[1]] = {"pins": [], "use": "SIGNAL", "head": True}
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is None:
                    raise ParseError("net line not read: %s" % line.strip()[:60])
                # Pins come before the first option, routing after it
                if net["head"]:
                    plus = line.find("+")
                    net["pins"] += PIN_PAIR.findall(line if plus < 0 else line[:plus])
                    net["head"] = plus < 0
                if "USE" in words:
                    net["use"] = words[words.index("USE") + 1]
                if line.rstrip().endswith(";"):
                    net, read = None, read + 1
    if section:
        raise ParseError("%s ends inside %s" % (path, section))
    if layout["units"] is None or not layout["cells"] or not layout["nets"]:
        raise ParseError("%s has no UNITS, COMPONENTS or NETS" % path)
    return layout


def read_component(cells, words):
    if len(words) < 4 or words[0] != "-":
        raise ParseError("component not read: %s" % " ".join(words[:6]))
    cell = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            cell.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    cells[words[1]] = cell


def read_rows(layout, sites):
    rows = []
    for words in layout["rows"]:
        if len(words) < 13 or words[6:11:2] != ["DO", "BY", "STEP"] or words[9] != "1" or words[2] not in sites:
            raise ParseError("row not read: %s" % " ".join(words[:12]))
        width, height = sites[words[2]]["size"]
        right = int(words[3]) + (int(words[7]) - 1) * int(words[11]) + round(width * layout["units"])
        bottom = int(words[4]) / layout["units"]
        rows.append((int(words[3]) / layout["units"], right / layout["units"], bottom, bottom + height))
    if not rows:
        raise ParseError("no ROW statements")
    return rows


# Hard placement blockages, which include the macros' halos. Soft and
# partial ones admit cells.
def read_blockages(layout):
    boxes = []
    for words in layout["blockages"]:
        if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
            continue
        if "POLYGON" in words or "RECT" not in words:
            raise ParseError("placement blockage not read: %s" % " ".join(words[:12]))
        for index in (index for index, word in enumerate(words) if word == "RECT"):
            left, bottom, right, top = (int(words[index + offset]) / layout["units"] for offset in (2, 3, 6, 7))
            boxes.append((left, right, bottom, top))
    return boxes


def read_plan(path):
    planned = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["cluster"] and len(words) == 5 and all(word.isdigit() for word in words[1:]):
                planned.add((int(words[1]), int(words[2])))
            elif words[:1] not in ([], ["revision"]):
                raise ParseError("spare plan line not read: %s" % line.strip()[:60])
    if not planned:
        raise ParseError("%s plans no cluster" % path)
    return planned


# ==================================================================
# Layout queries
# ==================================================================
class Layout:
    def __init__(self, layout, lef):
        self.cells, self.nets, self.units, self.scan = layout["cells"], layout["nets"], layout["units"], layout["scan"]
        self.lef = lef
        for name, cell in self.cells.items():
            if cell["master"] not in lef:
                raise ParseError("master %s of %s is in no LEF given" % (cell["master"], plain(name)))
        self.pin_net = {}
        for net, entry in self.nets.items():
            for inst, pin in entry["pins"]:
                if inst != "PIN" and inst not in self.cells:
                    raise ParseError("net %s names a missing instance %s" % (plain(net), plain(inst)))
                self.pin_net[(inst, pin)] = net

    def master(self, name):
        return self.cells[name]["master"]

    def centre(self, name):
        cell = self.cells[name]
        if cell["x"] is None:
            raise ParseError("%s is not placed" % plain(name))
        width, height = self.lef[cell["master"]]["size"]
        if cell["orient"] in ROTATED:
            width, height = height, width
        return cell["x"] / self.units + width / 2, cell["y"] / self.units + height / 2

    def drivers(self, net):
        loads = set(self.loads(net))
        return [inst for inst, pin in self.nets[net]["pins"] if (inst, pin) not in loads]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]["pins"]
                if inst == "PIN" or pin not in self.lef[self.master(inst)]["out"]]

    def output_net(self, name):
        nets = [self.pin_net[(name, pin)] for pin in self.lef[self.master(name)]["out"] if (name, pin) in self.pin_net]
        return nets[0] if nets else None

    def is_clock(self, net):
        return self.nets[net]["use"] == "CLOCK" or any(
            CLOCK_GATES.match(self.master(inst)) or CLOCK_BUFFERS.match(inst) for inst in self.drivers(net))


# ==================================================================
# Checks
# ==================================================================
def find_clusters(layout):
    clusters, partners, stray = {}, {}, []
    for name, cell in layout.cells.items():
        spare, partner = SPARE_NAME.match(name), PARTNER_NAME.match(name)
        if spare and CLUSTER.get(spare.group(3), ("", 0))[0] == cell["master"] \
                and int(spare.group(4)) < CLUSTER[spare.group(3)][1]:
            key = (int(spare.group(1)), int(spare.group(2)))
            clusters.setdefault(key, {}).setdefault(spare.group(3), []).append(name)
        elif partner and cell["master"] in TIES:
            partners[int(partner.group(1))] = name
        elif name.startswith("spare_"):
            stray.append("stray spare %s (%s)" % (name, cell["master"]))
    complete = sorted(key for key, kinds in clusters.items()
                      if all(len(kinds.get(kind, [])) == count for kind, (master, count) in CLUSTER.items()))
    return clusters, complete, partners, stray


def check_clusters(clusters, complete, stray, planned):
    faults = []
    for key in sorted(set(clusters) - set(complete)):
        missing = ["%s %d/%d" % (kind, len(clusters[key].get(kind, [])), count)
                   for kind, (master, count) in CLUSTER.items() if len(clusters[key].get(kind, [])) != count]
        faults.append("cluster spare_%d_%d incomplete: %s" % (key[0], key[1], " ".join(missing)))

    if planned is not None:
        faults += ["cluster spare_%d_%d of the spare plan is missing from the layout" % key
                   for key in sorted(planned - set(clusters))]
        faults += ["cluster spare_%d_%d is not in the spare plan" % key for key in sorted(set(clusters) - planned)]
    kinds = ", ".join("%s %d" % (kind, sum(len(found.get(kind, [])) for found in clusters.values())) for kind in CLUSTER)
    return faults + stray, "%d clusters of %d cells%s, %s" % (len(complete), sum(
        count for master, count in CLUSTER.values()), " as planned" if planned is not None else "", kinds)


def check_ties(layout, clusters, clocked):
    faults = []
    worst = 0
    for key, kinds in sorted(clusters.items()):
        prefix = "spare_%d_%d_" % key
        for name in sorted(kinds.get("tielo", [])):
            net = layout.output_net(name)
            loads = layout.loads(net) if net else []
            worst = max(worst, len(loads))
            if len(loads) > TIE_LOADS:
                faults.append("tie net %s of %s has %d loads, over %d" % (net, name, len(loads), TIE_LOADS))
            faults += ["tie net %s of %s drives %s %s outside its cluster" % (net, name, plain(inst), pin)
                       for inst, pin in loads if not inst.startswith(prefix)]
        for name in sorted(name for kind, names in kinds.items() if kind != "tielo" for name in names):
            for pin in sorted(layout.lef[layout.master(name)]["in"]):
                if clocked and pin == "CLK" and "_sdfrbpq_" in name:
                    continue
                net = layout.pin_net.get((name, pin))
                drivers = layout.drivers(net) if net else []
                if len(drivers) != 1 or not drivers[0].startswith(prefix + "tielo_"):
                    faults.append("input %s of %s on %s, driven by %s, not by a tie cell of its cluster" % (
                        pin, name, plain(net or "no net"), " ".join(plain(inst) for inst in drivers) or "nothing"))
    inputs = sum(len(layout.lef[master]["in"]) * count for master, count in CLUSTER.values())
    return faults, "the %d inputs of each cluster on its own tie cells, at most %d loads per tie net (limit %d)" \
        % (inputs, worst, TIE_LOADS)


def check_outputs(layout, clusters, partners):
    faults = []
    names = [name for kinds in clusters.values() for kind, group in kinds.items() if kind != "tielo" for name in group]
    for name in sorted(names) + sorted(partners.values()):
        for pin in sorted(layout.lef[layout.master(name)]["out"]):
            net = layout.pin_net.get((name, pin))
            if net and len(layout.nets[net]["pins"]) > 1:
                faults.append("output %s of %s connected to net %s with %d other pins"
                              % (pin, name, plain(net), len(layout.nets[net]["pins"]) - 1))
    return faults, "no output of %d spare gates and %d partners connected" % (len(names), len(partners))


def check_flops(layout, clusters, clocked):
    faults = []
    flops = sorted(name for kinds in clusters.values() for name in kinds.get("sdfrbpq", []))
    for name in flops:
        net = layout.pin_net.get((name, "CLK"))
        if name in layout.scan:
            faults.append("flop %s is in a scan chain" % name)
        if clocked and not (net and layout.is_clock(net) and len(layout.drivers(net)) == 1):
            faults.append("flop %s CLK on %s, not a gated leaf net of the clock tree" % (name, plain(net or "no net")))
        elif not clocked and net and layout.is_clock(net):
            faults.append("flop %s CLK on clock net %s" % (name, plain(net)))
    if clocked:
        return faults, "%d spare flops out of scan, each a clock sink on a gated leaf net" % len(flops)
    return faults, "%d spare flops out of scan and off the clock nets" % len(flops)


def check_fixed(layout, names):
    loose = sorted(plain(name) for name in names if layout.cells[name]["status"] != "FIXED")
    if loose:
        return ["%d of %d spare and revision cells not FIXED: %s" % (len(loose), len(names), " ".join(loose[:5]))], ""
    return [], "%d spare and revision cells FIXED" % len(names)


def check_revision(layout, revision, partners):
    faults, table, found = [], [], {}
    if len(revision) != 4:
        faults.append("%d u_revision tie cells, 4 expected" % len(revision))
    for name in revision:
        match = REVISION_BIT.search(name)
        if not match or int(match.group(1)) in found or int(match.group(1)) > 3:
            faults.append("no bit of its own in the name of %s" % plain(name))
        else:
            found[int(match.group(1))] = name
    faults += ["partner %s has no revision bit" % partners[bit] for bit in sorted(set(partners) - set(range(4)))]
    version = 0
    for bit in range(4):
        name, partner = found.get(bit), partners.get(bit)
        if name is None or partner is None:
            faults.append("bit %d has no %s" % (bit, "revision cell" if name is None else "partner"))
            continue
        value = TIES[layout.master(name)]
        version |= value << bit
        net = layout.output_net(name)
        loads = layout.loads(net) if net else []
        if len(loads) != 1 or loads[0][0] == "PIN" or loads[0][0].startswith("spare_"):
            faults.append("revision cell %s drives %d loads on %s, one logic load expected"
                          % (plain(name), len(loads), plain(net or "no net")))
        (x, y), (partner_x, partner_y) = layout.centre(name), layout.centre(partner)
        distance = abs(partner_x - x) + abs(partner_y - y)
        table.append((bit, value, plain(name), x, y, partner, partner_x, partner_y, distance))
        if TIES[layout.master(partner)] == value:
            faults.append("partner %s has the value of its revision cell" % partner)
        if distance > PARTNER_UM:
            faults.append("partner %s lies %.2f um from its revision cell, over %.1f" % (partner, distance, PARTNER_UM))
    return faults, "4 revision cells read version 4'h%x, each partner of the other value within %.1f um" \
        % (version, PARTNER_UM), table


# Distance from each sample to the nearest instance at or left of it.
# Run again on mirrored x, it gives the nearest to the right.
def sweep(places, offsets, samples):
    found = []
    best, index = float("inf"), 0
    for x in samples:
        while index < len(places) and places[index] <= x:
            best = min(best, offsets[index] - places[index])
            index += 1
        found.append(x + best)
    return found


def check_reach(layout, clusters, complete, rows, blockages, limit):
    points = {}
    for key in complete:
        for kind, names in clusters[key].items():
            points.setdefault(kind, []).extend(layout.centre(name) for name in names)
    if len(points) != len(CLUSTER):
        return ["no complete cluster to measure the reach"], ""
    worst = (-1.0, None, None)
    for kind, found in sorted(points.items()):
        found.sort()
        places = [x for x, y in found]
        for left, right, bottom, top in rows:
            middle = (bottom + top) / 2
            samples = [left + SAMPLE_UM * step for step in range(int((right - left) / SAMPLE_UM) + 1)] + [right]
            covered = [(start, end) for start, end, low, high in blockages if low < top and bottom < high]
            samples = [x for x in samples if not any(start <= x <= end for start, end in covered)]
            offsets = [abs(y - middle) for x, y in found]
            ahead = sweep(places, offsets, samples)
            behind = sweep([-x for x in reversed(places)], offsets[::-1], [-x for x in reversed(samples)])[::-1]
            for x, distance in zip(samples, map(min, ahead, behind)):
                if distance > worst[0]:
                    worst = (distance, (x, middle), kind)
    if worst[1] is None:
        return ["no row point outside the placement blockages"], ""
    distance, (x, y), kind = worst
    line = "reach %.1f um (limit %.1f) from (%.1f, %.1f) um to the nearest %s" % (distance, limit, x, y, kind)
    return (["%s, over the limit" % line] if distance > limit else []), line


def check_area(layout, clusters):
    total = spare = 0.0
    for name, cell in layout.cells.items():
        entry = layout.lef[cell["master"]]
        if not (entry["class"].startswith("BLOCK") or entry["class"] == "CORE SPACER" or FILL_NAMES.match(cell["master"])):
            total += entry["size"][0] * entry["size"][1]
    for name in (name for kinds in clusters.values() for names in kinds.values() for name in names):
        width, height = layout.lef[layout.master(name)]["size"]
        spare += width * height
    share = 100.0 * spare / total if total else 0.0
    line = "spare area %.0f um2 is %.2f%% of %.0f um2 standard-cell area (%.1f to %.1f%%)" \
           % (spare, share, total, AREA_PCT[0], AREA_PCT[1])
    return ([line] if not AREA_PCT[0] <= share <= AREA_PCT[1] else []), line


# ==================================================================
# Planted faults
# ==================================================================
def move_pin(layout, pin, target):
    for net in layout.nets.values():
        if pin in net["pins"]:
            net["pins"].remove(pin)
    layout.nets[target]["pins"].append(pin)
    layout.pin_net[pin] = target


def plant(layout, kind, clusters, complete):
    if not complete:
        raise ParseError("no complete cluster to plant a fault in")
    key = complete[len(complete) // 2]
    prefix = "spare_%d_%d_" % key
    if kind == "output":
        move_pin(layout, (prefix + "nand2_0", "Y"), layout.pin_net[(prefix + "xor2_0", "A")])
        return "output Y of %snand2_0 put on net %s" % (prefix, layout.pin_net[(prefix + "nand2_0", "Y")])
    if kind == "unfixed":
        layout.cells[prefix + "buf_0"]["status"] = "PLACED"
        return "%sbuf_0 PLACED" % prefix
    if kind == "tie":
        ties = [layout.output_net(name) for name in sorted(clusters[key]["tielo"])]
        while len(layout.loads(ties[0])) <= TIE_LOADS:
            move_pin(layout, layout.loads(next(net for net in ties[1:] if net and layout.loads(net)))[0], ties[0])
        return "tie net %s given %d loads" % (ties[0], len(layout.loads(ties[0])))
    names = set(name for group in clusters[key].values() for name in group)
    for name in names:
        del layout.cells[name]
    for net in list(layout.nets):
        layout.nets[net]["pins"] = [pin for pin in layout.nets[net]["pins"] if pin[0] not in names]
        if not layout.nets[net]["pins"]:
            del layout.nets[net]
    return "cluster spare_%d_%d removed, %d cells" % (key[0], key[1], len(names))


# ==================================================================
# Main
# ==================================================================
def write_table(path, source, layout, clusters, partners):
    lines = ["# Spare cells of %s, written by scripts/check_spares.py" % os.path.basename(source),
             "# x and y are the cell centre in um",
             "# %-30s %-18s %10s %10s  %s" % ("instance", "cell", "x", "y", "cluster")]
    entries = [(name, "spare_%d_%d" % key) for key, kinds in sorted(clusters.items())
               for names in kinds.values() for name in sorted(names)]
    for name, cluster in entries + [(partners[bit], "revision") for bit in sorted(partners)]:
        x, y = layout.centre(name)
        lines.append("%-32s %-18s %10.3f %10.3f  %s" % (name, layout.master(name), x, y, cluster))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare clusters and revision cells of a layout")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, or a glob")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest reach in um")
    parser.add_argument("--clocked-flops", action="store_true", help="spare flops clocked from gated leaf nets")
    parser.add_argument("--plan", help="cluster sites written by the layout flow")
    parser.add_argument("--table", help="spare table to write")
    parser.add_argument("--plant", choices=("output", "cluster", "unfixed", "tie"), help="fault to plant first")
    args = parser.parse_args()

    try:
        paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not paths:
            raise ParseError("no LEF matches %s" % " ".join(args.lef))
        lef, sites = read_lef(paths)
        parsed = read_def(args.def_file)
        rows = read_rows(parsed, sites)
        layout = Layout(parsed, lef)
        clusters, complete, partners, stray = find_clusters(layout)
        if args.plant:
            print("Planted fault: %s" % plant(layout, args.plant, clusters, complete))
            clusters, complete, partners, stray = find_clusters(layout)
        if not clusters:
            raise ParseError("no spare clusters in %s" % args.def_file)

        revision = sorted(name for name, cell in layout.cells.items() if "u_revision" in name and cell["master"] in TIES)
        faults, summary, table = check_revision(layout, revision, partners)
        planned = read_plan(args.plan) if args.plan else None
        results = [check_clusters(clusters, complete, stray, planned),
                   check_ties(layout, clusters, args.clocked_flops),
                   check_outputs(layout, clusters, partners),
                   check_flops(layout, clusters, args.clocked_flops),
                   check_fixed(layout, [name for name in layout.cells if name.startswith("spare_")] + revision),
                   (faults, summary),
                   check_reach(layout, clusters, complete, rows, read_blockages(parsed), args.reach),
                   check_area(layout, clusters)]
        if args.table:
            write_table(args.table, args.def_file, layout, clusters, partners)
    except (OSError, ParseError, ValueError, KeyError, IndexError, StopIteration) as error:
        print("FAIL spares: %s" % (error or type(error).__name__))
        return 1

    print("Spares in %s" % os.path.basename(args.def_file))
    print("")
    print("%-4s %-6s %-44s %9s %9s  %-18s %9s %9s %9s" % ("Bit", "Value", "Revision cell", "x um", "y um",
                                                          "Partner", "x um", "y um", "Distance"))
    for row in table:
        print("%-4d %-6d %-44s %9.3f %9.3f  %-18s %9.3f %9.3f %9.3f" % row)
    print("Positions are cell centres, and the distance is Manhattan.")
    print("")
    failed = 0
    for faults, summary in results:
        for fault in faults[:SHOWN]:
            print("FAIL spares: %s" % fault)
        if len(faults) > SHOWN:
            print("FAIL spares: %d more like the above" % (len(faults) - SHOWN))
        if not faults:
            print("PASS spares: %s" % summary)
        failed += len(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
