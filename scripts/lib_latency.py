#!/usr/bin/env python3
# ------------------------------------------------------------------
# lib_latency.py    Port checks of a timing model without clock latency
# ------------------------------------------------------------------
"""Run as python3 scripts/lib_latency.py RAW.lib CHECKS.tsv -o OUT.lib [--margin 0.010].

CHECKS.tsv is written by flow/views.tcl beside the raw model. Each row
names an input, its transition, a clock and its edge, and the check
(ns) that the block's constraints put on that input at zero transitions
with the capture clock's latency left out. The model's setup or
recovery table of that pin is raised so that it reads at least the
check plus the margin there. The exit code is non-zero when a row finds
no table, or a table does not start at zero transition.
"""

import argparse
import re
import sys

HEADER = re.compile(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*$")
ATTRIBUTE = r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;"
EDGES = {"rise": "rising", "fall": "falling"}


class Failure(Exception):
    pass


# ==================================================================
# Liberty groups
# ==================================================================
def groups(text):
    """Every group as (kind, name, start, body start, end, parents)."""
    found = []
    stack = []
    position = 0
    last = 0
    while position < len(text):
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            last = position
            continue
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1) + 1
            continue
        if character in ";}":
            if character == "}":
                kind, name, start, body = stack.pop()
                found.append((kind, name, start, body, position + 1, [entry[:2] for entry in stack]))
            last = position + 1
        elif character == "{":
            header = HEADER.search(text[last:position].strip())
            if not header:
                raise Failure("unparsed group at offset %d" % position)
            stack.append((header.group(1), header.group(2).strip().strip('"'), last, position + 1))
            last = position + 1
        position += 1
    if stack:
        raise Failure("group %s(%s) is not closed" % stack[-1][:2])
    return found


def attribute(body, name):
    match = re.search(ATTRIBUTE % name, body, re.M)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


# ==================================================================
# Tables
# ==================================================================
def read_checks(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7 or words[1] not in ("rise", "fall") or words[3] not in ("rise", "fall"):
                raise Failure("%s:%d: unparsed line" % (path, number))
            rows.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5]), words[6]))
    return rows


def raise_table(text, template, check, margin):
    """The table text raised so that its zero-transition entry reads at
    least check plus margin, and the shift applied (0 when none is due)."""
    values = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not values:
        raise Failure("a constraint table has no values")
    rows = re.findall(r'"([^"]*)"', values.group(1))
    table = [numbers(row) for row in rows]
    variables, indices = template
    for axis, index in enumerate(indices[:2]):
        if index and index[0] != 0.0:
            raise Failure("template index_%d starts at %g, not at zero transition" % (axis + 1, index[0]))
    shift = check + margin - table[0][0]
    if shift <= 0:
        return text, 0.0

    # Without the clock's latency the check does not depend on the clock's
    # transition at the port, so each entry takes the largest along that
    # axis before the shift.
    if len(table) > 1 and variables[:1] == ["related_pin_transition"]:
        table = [[max(column) for column in zip(*table)]] * len(table)
    elif len(table[0]) > 1 and variables[1:2] == ["related_pin_transition"]:
        table = [[max(row)] * len(row) for row in table]
    elif variables == ["related_pin_transition"]:
        table = [[max(table[0])] * len(table[0])]
    lines = ",\\\n ".join('"%s"' % ",".join("%.5f" % (entry + shift) for entry in row) for row in table)
    return text[:values.start(1)] + lines + text[values.end(1):], shift


def templates(text, found):
    result = {}
    for kind, name, start, body, end, parents in found:
        if kind.endswith("_template") and len(parents) == 1:
            block = text[body:end]
            variables = [attribute(block, "variable_%d" % axis) for axis in (1, 2, 3)]
            indices = [numbers(match) for match in re.findall(r"index_\d\s*\(\s*(\"[^)]*)\)", block)]
            result[name] = ([variable for variable in variables if variable], indices)
    return result


# ==================================================================
# Model
# ==================================================================
def rewrite(text, checks, margin):
    found = groups(text)
    table_templates = templates(text, found)
    edits = []
    report = []
    for port, transition, clock, edge, check, latency, endpoint in checks:
        timing_types = ("setup_" + EDGES[edge], "recovery_" + EDGES[edge])
        matched = False
        for kind, name, start, body, end, parents in found:
            if kind != "%s_constraint" % transition or len(parents) < 2:
                continue
            if parents[-1][0] != "timing" or parents[-2] != ("pin", port):
                continue
            timing = [group for group in found if group[2] < start and group[4] >= end and group[0] == "timing"
                      and group[5] == parents[:-1]][-1]
            timing_text = text[timing[3]:timing[4]]
            if attribute(timing_text, "related_pin") != clock or attribute(timing_text, "timing_type") not in timing_types:
                continue
            if name not in table_templates and name != "scalar":
                raise Failure("%s: no template %s" % (port, name))
            template = table_templates.get(name, ([], []))
            table, shift = raise_table(text[body:end - 1], template, check, margin)
            matched = True
            if shift > 0:
                head = start + len(text[start:body]) - len(text[start:body].lstrip())
                indent = text[start:head].rsplit("\n", 1)[-1]
                note = ("/* Raised by %.3f ns to the block's check of %.3f ns plus %.3f: the constraints leave out "
                        "%.3f ns of clock latency at %s. */\n%s" % (shift, check, margin, latency, endpoint, indent))
                edits.append((body, end - 1, table, head, note))
            report.append("lib_latency: %s %s to %s %s, check %.3f ns, latency %.3f ns, raised by %.3f ns"
                          % (port, transition, clock, edge, check, latency, shift))
        if not matched:
            raise Failure("%s %s: no setup or recovery table against %s %s" % (port, transition, clock, edge))
    for body, end, table, start, note in sorted(edits, reverse=True):
        text = text[:start] + note + text[start:body] + table + text[end:]
    return text, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("checks")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--margin", type=float, default=0.010)
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            text = handle.read()
        text, report = rewrite(text, read_checks(args.checks), args.margin)
    except (Failure, OSError, ValueError, IndexError) as error:
        print("lib_latency: FAIL %s" % error)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print("\n".join(report) if report else "lib_latency: no port check leaves out clock latency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
