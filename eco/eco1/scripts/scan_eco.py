#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_eco.py    Scan stitching and rebalance of ECO flops
# ------------------------------------------------------------------
"""Run as python3 scripts/scan_eco.py DEF --lef CELLS.lef --new NEW.txt
--tcl EDITS.tcl --report REPORT.txt [--chains 16] [--hop 150], or as
python3 scripts/scan_eco.py --self-test.

NEW.txt holds one NAME DOMAIN line for each new flop, whose scan input
is still open. The edits in EDITS.tcl mean:

    eco_scan_insert NEW BEFORE
        NEW's scan input takes the net now on BEFORE's scan input, and
        BEFORE's scan input moves to NEW's Q net.
    eco_scan_move CELL SUCCESSOR BEFORE
        SUCCESSOR's scan input moves to the net on CELL's scan input,
        CELL's scan input is left open, and CELL is inserted as above.
"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_scan
import scan_chains

EPSILON = 1e-6


class Failure(Exception):
    pass


# ==================================================================
# Model
# ==================================================================
class Model:
    def __init__(self):
        self.cells = {}
        self.chains = []
        self.scan_net = {}
        self.q_net = {}
        self.buffers = {}
        self.start_net = {}
        self.end_net = {}
        self.new = {}
        self.removed = []

    def add_cell(self, name, kind, domain, x, y):
        self.cells[name] = {"kind": kind, "domain": domain, "x": round(x, 2), "y": round(y, 2)}

    def distance(self, a, b):
        first = self.cells[a]
        second = self.cells[b]
        return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])

    def is_flop(self, name):
        return self.cells[name]["kind"] == "flop"


# The trace refuses a scan flop that is on no chain, so the new flops
# are shown to it without their scan input.
class EcoDesign(scan_chains.Design):
    hidden = frozenset()

    def has_pin(self, component, pin):
        if pin == "SCD" and component in self.hidden:
            return False
        return super().has_pin(component, pin)


def read_new(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise Failure("%s:%d: expected NAME DOMAIN, read: %s" % (path, number, line.strip()))
            entries.append((words[0], words[1]))
    if not entries:
        raise Failure("%s lists no flop" % path)
    return entries


# Buffers and inverters from a scan input net back to the cell or port
# that drives it, nearest the input first
def feeders(design, net):
    path = []
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return path, driver
        owner = driver[0]
        if not (design.is_buffer(owner) or design.is_inverter(owner)):
            return path, driver
        input_net = design.net_of.get((owner, design.inputs(owner)[0]))
        path.append((owner, input_net, net))
        net = input_net


def read_model(def_path, lef_paths, new_path, rehearse, hop_limit):
    entries = read_new(new_path)
    design = EcoDesign(def_path, lef_paths)

    # Names as the DEF writes them, brackets escaped
    plain_names = defaultdict(list)
    for component in design.components:
        plain_names[scan_chains.plain(component)].append(component)
    resolved = []
    for name, domain in entries:
        if name not in design.components:
            matches = plain_names.get(scan_chains.plain(name), [])
            if len(matches) != 1:
                raise Failure("new flop %s is %s in the DEF" % (name, "not" if not matches else "ambiguous"))
            name = matches[0]
        if not (design.has_pin(name, "SCD") and design.has_pin(name, "SCE")):
            raise Failure("new flop %s (%s) has no SCD and SCE" % (name, design.components[name]["master"]))
        if design.components[name]["location"] is None:
            raise Failure("new flop %s is not placed" % name)
        net = design.net_of.get((name, "SCD"))
        if net is not None and not rehearse:
            owner, pin = design.source(net)
            stitched = (owner == "PIN" and pin.startswith("scan_in")) or (owner in design.components and (
                design.has_pin(owner, "SCD") or design.has_pin(owner, "GATE_N")))
            if stitched:
                raise Failure("new flop %s is on a chain already (use --rehearse to take it out first)" % name)
        resolved.append((name, domain))
    if len({name for name, _ in resolved}) != len(resolved):
        raise Failure("%s lists a flop twice" % new_path)
    if not rehearse:
        design.hidden = frozenset(name for name, _ in resolved)

    try:
        traced = scan_chains.trace(design)
    except scan_chains.Failure as error:
        raise Failure("tracing the chains: %s (every flop with an open scan input must be listed as new)" % error)

    model = Model()
    for chain in traced:
        names = []
        for cell in chain["cells"]:
            name = cell["cell"]
            if name in design.hidden:
                raise Failure("new flop %s is on chain %d already (use --rehearse to take it out first)"
                              % (name, chain["index"]))
            model.add_cell(name, cell["kind"], cell["domain"], cell["x"], cell["y"])
            model.scan_net[name] = design.net_of[(name, cell["input"])]
            model.q_net[name] = design.net_of[(name, cell["output"])]
            names.append(name)
        model.chains.append({"index": chain["index"], "scan_in": chain["scan_in"],
                             "scan_out": chain["scan_out"], "cells": names})
        model.start_net[chain["index"]] = design.pins[chain["scan_in"]]["net"]
        model.end_net[chain["index"]] = design.net_of[(chain["gate"], chain["gate_pin"])]

        # Buffers and delay cells of every hop, checked against the trace
        sinks = [model.scan_net[name] for name in names] + [model.end_net[chain["index"]]]
        sources = [("PIN", chain["scan_in"])] + [(name, "Q") for name in names]
        for net, expected in zip(sinks, sources):
            path, driver = feeders(design, net)
            if driver != expected:
                raise Failure("chain %d: %s is fed by %s, traced from %s" % (chain["index"], net, driver, expected))
            for buffer, input_net, output_net in path:
                model.buffers[buffer] = (input_net, output_net, design.components[buffer]["master"])

    domains = {cell["domain"] for cell in model.cells.values()}
    for name, domain in resolved:
        if domain not in domains:
            raise Failure("domain %s of new flop %s is on no chain" % (domain, name))
        x, y = design.centre(name)
        if rehearse:
            if name not in model.cells:
                raise Failure("flop %s is on no chain, so it cannot be taken out" % name)
            if model.cells[name]["domain"] != domain:
                raise Failure("flop %s is listed in %s and traced in %s" % (name, domain, model.cells[name]["domain"]))
        else:
            model.add_cell(name, "flop", domain, x / design.units, y / design.units)
            model.scan_net[name] = None
            model.q_net[name] = design.net_of.get((name, "Q")) or "%s/Q" % name
        model.new[name] = domain

    if rehearse:
        for name, _ in resolved:
            take_out(model, name, hop_limit)
    return model


# A flop already on a chain leaves it as if it had never been stitched,
# for a rehearsal on a released block
def take_out(model, name, hop_limit):
    for chain in model.chains:
        if name in chain["cells"]:
            cells = chain["cells"]
            index = cells.index(name)
            break
    if not (0 < index < len(cells) - 1):
        raise Failure("%s ends chain %d, so it cannot be taken out" % (name, chain["index"]))
    previous, successor = cells[index - 1], cells[index + 1]
    if not (model.is_flop(previous) and model.is_flop(successor)):
        raise Failure("%s stands beside a lockup latch, so it cannot be taken out" % name)
    gap = model.distance(previous, successor)
    if gap > hop_limit + EPSILON:
        raise Failure("taking %s out of chain %d leaves a hop of %.1f um" % (name, chain["index"], gap))
    del cells[index]
    model.scan_net[successor] = model.scan_net[name]
    model.scan_net[name] = None
    model.removed.append((name, chain["index"], previous, successor, gap))


# ==================================================================
# Plan
# ==================================================================
class Planner:
    def __init__(self, model, hop_limit):
        self.model = model
        self.limit = hop_limit + EPSILON
        self.chains = [list(chain["cells"]) for chain in model.chains]
        self.moved = set()
        self.edits = []

    def where(self):
        return {name: (c, i) for c, cells in enumerate(self.chains) for i, name in enumerate(cells)}

    def hops(self, domain=None):
        model = self.model
        for c, cells in enumerate(self.chains):
            for i in range(len(cells) - 1):
                a, b = cells[i], cells[i + 1]
                if not (model.is_flop(a) and model.is_flop(b)):
                    continue
                if domain is not None and model.cells[a]["domain"] != domain:
                    continue
                yield c, i, a, b

    def added(self, flop, a, b):
        distance = self.model.distance
        return distance(a, flop) + distance(flop, b) - distance(a, b)

    def fits(self, flop, a, b):
        model = self.model
        domain = model.cells[flop]["domain"]
        return (model.cells[a]["domain"] == domain and model.cells[b]["domain"] == domain
                and model.distance(a, flop) <= self.limit and model.distance(flop, b) <= self.limit)

    # ------------------------------------------------------------------
    # New flops, cheapest insertion first
    # ------------------------------------------------------------------
    def insert_new(self):
        model = self.model
        waiting = sorted(model.new)
        while waiting:
            best = None
            for flop in waiting:
                for c, i, a, b in self.hops(model.cells[flop]["domain"]):
                    if not self.fits(flop, a, b):
                        continue
                    key = (round(self.added(flop, a, b), 4), flop, c, i)
                    if best is None or key < best:
                        best = key
            if best is None:
                stranded = ", ".join("%s (%s)" % (flop, model.cells[flop]["domain"]) for flop in waiting)
                raise Failure("no hop of the flop's domain within %.1f um for %s" % (self.limit, stranded))
            cost, flop, c, i = best
            a, b = self.chains[c][i], self.chains[c][i + 1]
            self.chains[c].insert(i + 1, flop)
            self.edits.append({
                "kind": "insert", "cell": flop, "before": b, "after": a, "chain": c,
                "in": model.distance(a, flop), "out": model.distance(flop, b),
                "replaced": model.distance(a, b), "added": cost,
            })
            waiting.remove(flop)

    # ------------------------------------------------------------------
    # Moves between chains
    # ------------------------------------------------------------------
    # New and moved flops stay where they were put, so that each flop
    # has one edit of its own.
    def movable(self, where, flop):
        model = self.model
        if flop in model.new or flop in self.moved or not model.is_flop(flop):
            return None
        c, i = where[flop]
        cells = self.chains[c]
        if not (0 < i < len(cells) - 1):
            return None
        previous, successor = cells[i - 1], cells[i + 1]
        if not (model.is_flop(previous) and model.is_flop(successor)):
            return None
        if model.distance(previous, successor) > self.limit:
            return None
        saved = model.distance(previous, flop) + model.distance(flop, successor) - model.distance(previous, successor)
        return c, i, previous, successor, saved

    def grid(self):
        size = max(self.limit, 1.0)
        buckets = defaultdict(list)
        for c, i, a, b in self.hops():
            cell = self.model.cells[a]
            buckets[(int(cell["x"] // size), int(cell["y"] // size))].append((c, a, b))
        return size, buckets

    def options(self, flop, source, saved, size, buckets, target=None):
        cell = self.model.cells[flop]
        column, row = int(cell["x"] // size), int(cell["y"] // size)
        best = {}
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for c, a, b in buckets.get((column + dx, row + dy), ()):
                    if c == source or (target is not None and c != target) or not self.fits(flop, a, b):
                        continue
                    key = (round(self.added(flop, a, b) - saved, 4), flop, a)
                    if c not in best or key < best[c][0]:
                        best[c] = (key, a, b)
        return best

    def edges(self):
        where = self.where()
        size, buckets = self.grid()
        found = {}
        for flop in sorted(where):
            state = self.movable(where, flop)
            if state is None:
                continue
            source, _, _, _, saved = state
            for target, (key, a, b) in self.options(flop, source, saved, size, buckets).items():
                if (source, target) not in found or key < found[(source, target)]:
                    found[(source, target)] = key
        return found

    def best_move(self, source, target):
        where = self.where()
        size, buckets = self.grid()
        best = None
        for flop in self.chains[source]:
            state = self.movable(where, flop)
            if state is None:
                continue
            option = self.options(flop, source, state[4], size, buckets, target).get(target)
            if option and (best is None or option[0] < best[0]):
                best = option
        return best

    def move(self, source, target):
        option = self.best_move(source, target)
        if option is None:
            return False
        (cost, flop, _), a, b = option
        model = self.model
        cells = self.chains[source]
        i = cells.index(flop)
        previous, successor = cells[i - 1], cells[i + 1]
        del cells[i]
        self.chains[target].insert(self.chains[target].index(b), flop)
        self.moved.add(flop)
        self.edits.append({
            "kind": "move", "cell": flop, "successor": successor, "before": b, "after": a,
            "previous": previous, "from": source, "chain": target,
            "closed": model.distance(previous, successor),
            "in": model.distance(a, flop), "out": model.distance(flop, b),
            "replaced": model.distance(a, b), "added": cost,
        })
        return True

    def lengths(self):
        return [sum(1 for name in cells if self.model.is_flop(name)) for cells in self.chains]

    # Cheapest simple path of chains from one that must give a flop to
    # one that must take one; negative steps are allowed, so the search
    # runs by path length rather than by cost.
    def path(self, edges, banned):
        lengths = self.lengths()
        count = len(lengths)
        floor, extra = divmod(sum(lengths), count)
        high = floor + (1 if extra else 0)
        over = [c for c in range(count) if lengths[c] > high]
        under = [c for c in range(count) if lengths[c] < floor]
        if over:
            sources = over
            sinks = under or [c for c in range(count) if lengths[c] == floor]
        else:
            sources = [c for c in range(count) if lengths[c] == high]
            sinks = under
        layer = {c: (0.0, (c,)) for c in sources}
        found = None
        for _ in range(count - 1):
            following = {}
            for node, (cost, path) in sorted(layer.items()):
                for (first, second), key in sorted(edges.items()):
                    if first != node or second in path or (first, second) in banned:
                        continue
                    candidate = (round(cost + key[0], 4), path + (second,))
                    if second not in following or candidate < following[second]:
                        following[second] = candidate
            for node in sinks:
                if node in following:
                    cost, path = following[node]
                    key = (cost, len(path), path)
                    if found is None or key < found:
                        found = key
            layer = following
        return found

    def balance(self):
        banned = set()
        edges = None
        for _ in range(4 * sum(self.lengths()) + 1):
            lengths = self.lengths()
            if max(lengths) - min(lengths) <= 1:
                return
            if edges is None:
                edges = self.edges()
            found = self.path(edges, banned)
            if found is None:
                raise Failure("chains hold %d to %d flops and no chain of moves within %.1f um levels them"
                              % (min(lengths), max(lengths), self.limit))
            path = found[2]

            # Moves run from the taking end back, so that no chain gives
            # the flop it has just taken.
            saved = ([list(cells) for cells in self.chains], set(self.moved), list(self.edits))
            for source, target in reversed(list(zip(path, path[1:]))):
                if not self.move(source, target):
                    self.chains, self.moved, self.edits = saved
                    banned.add((source, target))
                    break
            else:
                banned = set()
                edges = None
        raise Failure("rebalance did not settle")


def plan(model, hop_limit):
    planner = Planner(model, hop_limit)
    planner.insert_new()
    planner.balance()
    return planner


# ==================================================================
# Check: edits replayed on the scan nets
# ==================================================================
class Nets:
    def __init__(self, model):
        self.model = model
        self.scan_net = dict(model.scan_net)
        self.q_net = dict(model.q_net)
        self.loads = defaultdict(set)
        for name, net in self.scan_net.items():
            if net is not None:
                self.loads[net].add(name)
        self.buffers_on = defaultdict(list)
        self.buffer_by_output = {}
        for buffer, (input_net, output_net, _) in sorted(model.buffers.items()):
            self.buffers_on[input_net].append((buffer, output_net))
            self.buffer_by_output[output_net] = buffer
        self.ends = {net: index for index, net in model.end_net.items()}

    def connect(self, cell, net):
        old = self.scan_net.get(cell)
        if old is not None:
            self.loads[old].discard(cell)
        self.scan_net[cell] = net
        if net is not None:
            self.loads[net].add(cell)

    def scan_loads(self, net):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            found.extend(sorted(self.loads.get(current, ())))
            if current in self.ends:
                found.append(("end", self.ends[current]))
            queue.extend(output for _, output in self.buffers_on.get(current, ()))
        return found

    def delays_before(self, cell):
        found = []
        net = self.scan_net.get(cell)
        while net in self.buffer_by_output:
            buffer = self.buffer_by_output[net]
            found.append(buffer)
            net = self.model.buffers[buffer][0]
        return found

    def insert(self, cell, before):
        if cell not in self.model.cells or self.scan_net.get(cell) is not None:
            raise Failure("insert of %s, whose scan input is connected" % cell)
        if self.scan_net.get(before) is None:
            raise Failure("insert before %s, which is on no chain" % before)
        carried = self.delays_before(before)
        self.connect(cell, self.scan_net[before])
        self.connect(before, self.q_net[cell])
        return carried

    def move(self, cell, successor, before):
        loads = self.scan_loads(self.q_net[cell])
        if loads != [successor]:
            raise Failure("move of %s: its scan output reaches %s, not %s" % (cell, loads, successor))
        stranded = self.delays_before(successor)
        kept = self.delays_before(cell)
        self.connect(successor, self.scan_net[cell])
        self.connect(cell, None)
        carried = self.insert(cell, before)
        return kept, stranded, carried

    def trace(self, chain):
        index = chain["index"]
        net = self.model.start_net[index]
        cells = []
        seen = set()
        while True:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                raise Failure("chain %d: net %s reaches %d scan loads" % (index, net, len(loads)))
            load = loads[0]
            if isinstance(load, tuple):
                if load[1] != index:
                    raise Failure("chain %d ends on the gate of chain %d" % (index, load[1]))
                return cells
            if load in seen:
                raise Failure("chain %d loops at %s" % (index, load))
            seen.add(load)
            cells.append(load)
            net = self.q_net[load]


def check(model, edits, expected, hop_limit):
    """Replay the edits on the scan nets and apply every rule."""
    errors = []
    notes = []
    nets = Nets(model)

    def names(cells):
        return ", ".join(scan_chains.plain(cell) for cell in cells)

    for edit in edits:
        cell = scan_chains.plain(edit["cell"])
        try:
            if edit["kind"] == "insert":
                carried = nets.insert(edit["cell"], edit["before"])
                if carried:
                    notes.append("%s now in front of new flop %s" % (names(carried), cell))
            else:
                kept, stranded, carried = nets.move(edit["cell"], edit["successor"], edit["before"])
                if kept:
                    notes.append("%s stays in chain %d, now in front of %s"
                                 % (names(kept), model.chains[edit["from"]]["index"], names([edit["successor"]])))
                if stranded:
                    notes.append("%s is left on %s's output without a scan load" % (names(stranded), cell))
                if carried:
                    notes.append("%s now in front of moved flop %s" % (names(carried), cell))
        except Failure as error:
            errors.append(str(error))
            return errors, notes, None

    traced = []
    for chain in model.chains:
        try:
            traced.append(nets.trace(chain))
        except Failure as error:
            errors.append(str(error))
    if errors:
        return errors, notes, None

    # Scan rules as the sign-off check reads them
    listed = []
    for chain, cells in zip(model.chains, traced):
        rows = [dict(model.cells[name], cell=scan_chains.plain(name)) for name in cells]
        flops = sum(1 for row in rows if row["kind"] == "flop")
        listed.append({"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "flops": flops, "latches": len(rows) - flops, "cells": rows, "closed": True})
    rule_errors, lengths, longest = check_scan.check(len(listed), listed, expected, hop_limit)
    errors.extend(rule_errors)

    # Ends, lockup latches and membership
    for chain, cells in zip(model.chains, traced):
        before = chain["cells"]
        if not cells or (cells[0], cells[-1]) != (before[0], before[-1]):
            errors.append("chain %d runs from %s to %s, before from %s to %s" % (
                chain["index"], cells[0] if cells else "-", cells[-1] if cells else "-", before[0], before[-1]))
        old_latches = [(before[i - 1], name, before[i + 1]) for i, name in enumerate(before)
                       if model.cells[name]["kind"] == "latch"]
        new_latches = [(cells[i - 1] if i else None, name, cells[i + 1] if i + 1 < len(cells) else None)
                       for i, name in enumerate(cells) if model.cells[name]["kind"] == "latch"]
        if old_latches != new_latches:
            errors.append("chain %d: lockup latches and their neighbours changed (%s, before %s)"
                          % (chain["index"], new_latches, old_latches))
    count = defaultdict(int)
    for cells in traced:
        for name in cells:
            count[name] += 1
    for name in sorted(model.new):
        if count[name] != 1:
            errors.append("new flop %s is on %d chains" % (name, count[name]))
    stitched = {name for chain in model.chains for name in chain["cells"]}
    for name in sorted(stitched):
        if count[name] != 1:
            errors.append("%s was stitched and is now on %d chains" % (name, count[name]))
    return errors, notes, {"traced": traced, "lengths": lengths, "longest": longest}


# ==================================================================
# Output
# ==================================================================
def tcl_word(name):
    if any(character in name for character in "{}") or name.endswith("\\"):
        raise Failure("name %s cannot be braced in Tcl" % name)
    return "{%s}" % name


def write_tcl(path, model, edits, source, rehearse):
    lines = [
        "# " + "-" * 66,
        "# %s    Scan edits of the ECO's new flops" % os.path.basename(path),
        "# " + "-" * 66,
        "# Written by scripts/scan_eco.py from %s." % source,
    ]
    if rehearse:
        lines.append("# Rehearsal: its new flops were taken out of their chains in the plan's model only.")
    lines.append("")
    for edit in edits:
        if edit["kind"] == "insert":
            lines.append("eco_scan_insert %s %s" % (tcl_word(edit["cell"]), tcl_word(edit["before"])))
        else:
            lines.append("eco_scan_move %s %s %s" % (
                tcl_word(edit["cell"]), tcl_word(edit["successor"]), tcl_word(edit["before"])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report_lines(model, planner, result, notes, source, hop_limit, rehearse):
    plain = scan_chains.plain
    index = [chain["index"] for chain in model.chains]
    lines = ["Scan ECO plan for %s" % source, ""]
    lines.append("Hop limit %.1f um, %d chains, %d new flops%s." % (
        hop_limit, len(model.chains), len(model.new), ", rehearsed on stitched flops" if rehearse else ""))
    if model.removed:
        lines += ["", "Flops taken out first (rehearsal):"]
        for name, chain, previous, successor, gap in model.removed:
            lines.append("  %s from chain %d, gap %s -> %s closes at %.1f um"
                         % (plain(name), chain, plain(previous), plain(successor), gap))

    # Lengths
    before = [sum(1 for name in chain["cells"] if model.is_flop(name)) for chain in model.chains]
    released = list(before)
    for _, chain, _, _, _ in model.removed:
        released[index.index(chain)] += 1
    columns = [("released", released)] if model.removed else []
    columns += [("taken out" if model.removed else "before", before), ("after", result["lengths"])]
    lines += ["", "Flops per chain:", "  %-6s" % "chain" + "".join(" %10s" % title for title, _ in columns)]
    for position, chain in enumerate(index):
        lines.append("  %-6d" % chain + "".join(" %10d" % values[position] for _, values in columns))
    lines.append("  %-6s" % "total" + "".join(" %10d" % sum(values) for _, values in columns))

    # Edits
    inserts = [edit for edit in planner.edits if edit["kind"] == "insert"]
    moves = [edit for edit in planner.edits if edit["kind"] == "move"]
    lines += ["", "Insertions (hops in um):"]
    for edit in inserts:
        lines.append("  %s into chain %d, %s -> new %.1f, new -> %s %.1f, replacing %.1f, adds %.1f"
                     % (plain(edit["cell"]), index[edit["chain"]], plain(edit["after"]), edit["in"],
                        plain(edit["before"]), edit["out"], edit["replaced"], edit["added"] + 0.0))
    lines += ["", "Moves (hops in um):"]
    if not moves:
        lines.append("  none")
    for edit in moves:
        lines.append("  %s from chain %d to chain %d, gap %s -> %s closes at %.1f, %s -> cell %.1f,"
                     " cell -> %s %.1f, replacing %.1f, adds %.1f"
                     % (plain(edit["cell"]), index[edit["from"]], index[edit["chain"]], plain(edit["previous"]),
                        plain(edit["successor"]), edit["closed"], plain(edit["after"]), edit["in"],
                        plain(edit["before"]), edit["out"], edit["replaced"], edit["added"] + 0.0))
    lines += ["", "Delay and buffer cells on the edited hops:"]
    lines += ["  " + note for note in notes] or ["  none"]
    lines.append("  New hops carry no delay cell, so their hold must be timed again.")

    # Totals
    longest, where = result["longest"]
    new_hops = [(edit[side], edit) for edit in planner.edits for side in ("in", "out")]
    new_hops += [(edit["closed"], edit) for edit in moves]
    hop, edit = max(new_hops, key=lambda item: item[0]) if new_hops else (0.0, None)
    total = sum(edit["added"] for edit in planner.edits) + 0.0
    lines += ["", "Longest hop %.1f um (%s)." % (longest, where)]
    if new_hops:
        lines.append("Longest hop made by an edit %.1f um (%s of %s)." % (hop, edit["kind"], plain(edit["cell"])))
    lines += ["Added scan wire %.1f um in total (%.1f um by insertions, %.1f um by moves)."
              % (total, sum(edit["added"] for edit in inserts) + 0.0, sum(edit["added"] for edit in moves) + 0.0),
              "Check: %d chains, %d to %d flops, every rule met."
              % (len(result["lengths"]), min(result["lengths"]), max(result["lengths"]))]
    return lines


def run(model, args, source):
    planner = plan(model, args.hop)
    errors, notes, result = check(model, planner.edits, args.chains, args.hop)
    if errors:
        for error in errors:
            print("scan_eco: FAIL: %s" % error, file=sys.stderr)
        return 1
    lines = report_lines(model, planner, result, notes, source, args.hop, args.rehearse)
    write_tcl(args.tcl, model, planner.edits, source, args.rehearse)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# ==================================================================
# Self-test
# ==================================================================
# Four rows of ten flops, 100 um apart, so that each chain neighbours
# only the rows next to it. Chain 1 holds a lockup latch into a second
# domain, and delay cells sit on a few hops.
def synthetic(new_flops):
    model = Model()
    for row in range(4):
        names = []
        for column in range(10):
            name = "r%d_f%d" % (row, column)
            domain = "clk_se"
            if row == 1 and column >= 6:
                domain = "tck"
            model.add_cell(name, "flop", domain, 10.0 + 20.0 * column, 10.0 + 100.0 * row)
            names.append(name)
            if row == 1 and column == 6:
                latch = "scan_lockup_1_0"
                model.add_cell(latch, "latch", "clk_se", 115.0, 110.0)
                names.insert(len(names) - 1, latch)
        model.chains.append({"index": row, "scan_in": "scan_in[%d]" % row,
                             "scan_out": "scan_out[%d]" % row, "cells": names})
        model.start_net[row] = "scan_in_%d" % row
        model.end_net[row] = "scan_end_%d" % row
        net = model.start_net[row]
        for name in names:
            model.scan_net[name] = net
            model.q_net[name] = net = "%s_q" % name
        model.buffers["scan_end_buffer_%d" % row] = (net, model.end_net[row], "sg13g2_buf_1")
    for name in ("r0_f3", "r0_f4", "r1_f2", "r2_f5"):
        delay = "hold_%s" % name
        model.buffers[delay] = (model.scan_net[name], "%s_d" % name, "sg13g2_dlygate4sd3_1")
        model.scan_net[name] = "%s_d" % name
    for index, (x, y) in enumerate(new_flops):
        name = "eco_f%d" % index
        model.add_cell(name, "flop", "clk_se", x, y)
        model.scan_net[name] = None
        model.q_net[name] = "%s_q" % name
        model.new[name] = "clk_se"
    return model


def self_test():
    results = []

    # A bad case passes only when an error names the planted fault
    def outcome(title, errors, wanted=None):
        if wanted is None:
            good = not errors
        else:
            good = any(wanted in error for error in errors)
        results.append(good)
        print("%s: %s" % ("pass" if good else "MISS", title))
        for error in errors[:3]:
            print("    %s" % error)

    cluster = [(35.0, 18.0), (55.0, 18.0), (95.0, 4.0)]

    # Clean case: three flops on row 0, levelled by a cascade to row 2
    model = synthetic(cluster)
    planner = plan(model, 150.0)
    errors, notes, result = check(model, planner.edits, 4, 150.0)
    outcome("clean plan checks out", errors)
    cascade = any(edit["kind"] == "move" and edit["from"] == 1 for edit in planner.edits)
    outcome("levelled by a cascade through chain 1", [] if cascade else ["no move out of chain 1"])
    if result:
        print("    lengths %s, longest hop %.1f um, %d edits" % (
            result["lengths"], result["longest"][0], len(planner.edits)))
    for note in notes:
        print("    %s" % note)

    # Clean plan judged against a hop limit of 1 um
    errors, _, _ = check(model, planner.edits, 4, 1.0)
    outcome("plan fails a hop limit of 1 um", errors, "without a lockup latch")

    # Planning with a hop limit of 1 um
    try:
        plan(synthetic(cluster), 1.0)
        errors = []
    except Failure as error:
        errors = [str(error)]
    outcome("planner refuses a hop limit of 1 um", errors, "no hop of the flop's domain within 1.0 um")

    # A new flop 2 mm from every chain, refused, then forced in
    far = synthetic(cluster + [(2200.0, 2300.0)])
    try:
        plan(far, 150.0)
        errors = []
    except Failure as error:
        errors = [str(error)]
    outcome("planner refuses a flop 2 mm from every chain", errors, "within 150.0 um for eco_f3")
    forced = [{"kind": "insert", "cell": "eco_f3", "before": "r3_f9"}] + planner.edits
    errors, _, _ = check(far, forced, 4, 150.0)
    outcome("forced insertion 2 mm away fails the check", errors, "hop of 4000.0 um")

    # Broken plans: a lost insertion, a moved chain end, an edit beside
    # the lockup latch, a wrong successor
    errors, _, _ = check(model, planner.edits[1:], 4, 150.0)
    outcome("plan without its first insertion fails", errors, "on 0 chains")
    edits = planner.edits + [{"kind": "move", "cell": "r3_f0", "successor": "r3_f1", "before": "r2_f1", "from": 3}]
    errors, _, _ = check(model, edits, 4, 150.0)
    outcome("moved chain head fails", errors, "chain 3 runs from r3_f1")
    edits = planner.edits + [{"kind": "move", "cell": "r1_f4", "successor": "r1_f5", "before": "scan_lockup_1_0",
                              "from": 1}]
    errors, _, _ = check(model, edits, 4, 150.0)
    outcome("insertion before the lockup latch fails", errors, "lockup latches and their neighbours changed")
    edits = planner.edits + [{"kind": "move", "cell": "r2_f3", "successor": "r2_f7", "before": "r3_f4", "from": 2}]
    errors, _, _ = check(model, edits, 4, 150.0)
    outcome("move with a wrong successor fails", errors, "not r2_f7")
    errors, _, _ = check(model, planner.edits, 5, 150.0)
    outcome("plan judged against 5 chains fails", errors, "5 wanted")

    passed = sum(results)
    print("self-test: %d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--new", help="NAME DOMAIN of each new flop, a line each")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hop", type=float, default=150.0)
    parser.add_argument("--tcl", help="edits for the layout database")
    parser.add_argument("--report", help="plan report")
    parser.add_argument("--rehearse", action="store_true",
                        help="the listed flops are stitched now; take them out of their chains first")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.def_file and args.lef and args.new and args.tcl and args.report):
        parser.error("DEF, --lef, --new, --tcl and --report are needed")
    try:
        model = read_model(args.def_file, args.lef, args.new, args.rehearse, args.hop)
        if len(model.chains) != args.chains:
            raise Failure("%d chains traced, %d expected" % (len(model.chains), args.chains))
        return run(model, args, args.def_file)
    except (Failure, scan_chains.Failure, OSError, KeyError, ValueError) as error:
        print("scan_eco: FAIL: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
