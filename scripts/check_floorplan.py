#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets on a placed DEF
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ASPECT_TOLERANCE      = 0.01
UTILIZATION_TOLERANCE = 0.01
CLK_CORNER_UM         = 100.0
SIGNAL_LAYERS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER          = "TopMetal1"
TAPS_PER_EDGE         = 3
ALLOWED_ORIENTS       = {"N": "R0", "FS": "MX"}
WEST_PINS             = ["s_axis_*"]
EAST_PINS             = ["m_axis_*"]


class ParseError(Exception):
    pass


# ==================================================================
# Flow settings
# ==================================================================
def read_settings_text(text):
    values = {}
    pattern = re.compile(r"^(set|unset)\s+(\w+)(?:[ \t]+(\{.*?\}|\S+))?", re.M | re.S)
    for command, name, value in pattern.findall(text):
        if command == "unset":
            values.pop(name, None)
            continue
        if value.startswith("{"):
            value = value[1:-1].split()
        else:
            value = substitute(value, values)
        values[name] = value
    return values


def substitute(value, values):
    def env(match):
        if match.group(1) not in os.environ:
            raise ParseError("settings need $%s" % match.group(1))
        return os.environ[match.group(1)]
    value = re.sub(r"\$::env\((\w+)\)", env, value)
    return re.sub(r"\$(\w+)", lambda match: str(values[match.group(1)]), value)


def setting(values, name, kind=str):
    if name not in values:
        raise ParseError("flow settings have no %s" % name)
    try:
        return kind(values[name])
    except (TypeError, ValueError):
        raise ParseError("flow setting %s is not %s" % (name, kind.__name__))


# ==================================================================
# LEF sizes
# ==================================================================
def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ParseError("no cell sizes in %s" % path)
    return sizes


# ==================================================================
# DEF
# ==================================================================
def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


def points(words, start):
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError("bad point near %s" % " ".join(words[start:start + 6]))
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return found, index


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [],
              "route_layers": set(), "special_layers": set()}
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current:
                if stripped.startswith("END " + current):
                    current = None
                else:
                    sections[current].append(stripped)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1)
                if len(corners) != 2:
                    raise ParseError("DIEAREA is not a rectangle")
                design["die"] = [float(value) for corner in corners for value in corner]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                design["rows"].append((x, y, count_x, count_y, step_x, step_y))

    for name in ("dbu", "die"):
        if name not in design:
            raise ParseError("DEF has no %s" % name.upper())
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise ParseError("DEF has no %s section" % name)
    if not design["rows"]:
        raise ParseError("DEF has no rows")
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-" or len(words) < 3:
            raise ParseError("component line not read: %s" % " ".join(words[:6]))
        name, master = words[1], words[2]
        status = None
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    corner, after = points(words, index + 1)
                    if len(corner) != 1 or after >= len(words):
                        raise ParseError("component %s has no location" % name)
                    location = (float(corner[0][0]) / dbu, float(corner[0][1]) / dbu)
                    orient = words[after]
        design["components"][name] = (master, status, location, orient)

    for words in statements(sections["PINS"]):
        if words[0] != "-" or len(words) < 2:
            raise ParseError("pin line not read: %s" % " ".join(words[:6]))
        pin = {"use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"layer": None, "rect": None, "location": None, "orient": None}
                pin["ports"].append(port)
            if word == "LAYER":
                corners, after = points(words, index + 2)
                if len(corners) != 2:
                    raise ParseError("pin %s has a layer without a rectangle" % words[1])
                port["layer"] = words[index + 1]
                port["rect"] = [float(value) / dbu for corner in corners for value in corner]
                index = after
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                corner, after = points(words, index + 1)
                if len(corner) != 1 or port is None:
                    raise ParseError("pin %s has a bad location" % words[1])
                port["location"] = (float(corner[0][0]) / dbu, float(corner[0][1]) / dbu)
                port["orient"] = words[after]
                index = after + 1
                continue
            index += 1
        boxes = []
        for port in pin["ports"]:
            if port["rect"] is None or port["location"] is None:
                raise ParseError("pin %s has a port without shape or location" % words[1])
            if port["orient"] != "N":
                raise ParseError("pin %s is turned %s, which this check does not read" % (words[1], port["orient"]))
            x, y = port["location"]
            x1, y1, x2, y2 = port["rect"]
            boxes.append((port["layer"], (x + x1, y + y1, x + x2, y + y2)))
        pin["boxes"] = boxes
        design["pins"][words[1]] = pin

    for words in statements(sections.get("BLOCKAGES", [])):
        if "PLACEMENT" in words and "RECT" in words:
            corners, _ = points(words, words.index("RECT") + 1)
            owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
            design["blockages"].append((owner, [float(value) / dbu for corner in corners for value in corner]))

    for key, section in (("route_layers", "NETS"), ("special_layers", "SPECIALNETS")):
        for line in sections.get(section, []):
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", line):
                design[key].add(match.group(1))
    return design


def core_box(design, site):
    dbu = design["dbu"]
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x / dbu, y / dbu, x / dbu + count_x * site[0], y / dbu + count_y * site[1]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ==================================================================
# Geometry
# ==================================================================
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def cell_box(location, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


# ==================================================================
# Checks
# ==================================================================
def run_checks(placed_path, start_path, values):
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print("%s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))

    kit = setting(values, "kit")
    sizes = read_lef_sizes(setting(values, "cell_lef"))
    site_name = setting(values, "site")
    sites = sizes
    if site_name not in sites:
        raise ParseError("no site %s in the cell LEF" % site_name)
    macros = setting(values, "sram_masters", list)
    for master in macros:
        sizes.update(read_lef_sizes(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")))
    aspect = setting(values, "aspect", float)
    utilization = setting(values, "utilization", float)
    halo = setting(values, "macro_halo", float)
    pin_halo = setting(values, "macro_pin_halo", float)
    lanes = setting(values, "lanes", int)
    pairs = setting(values, "scan_pairs", list)
    plain_flops = set(pairs[0::2])
    scan_flops = set(pairs[1::2])
    south_pins = setting(values, "south_pins", list)

    placed = read_def(placed_path)
    start = read_def(start_path)
    report("parse", True, "%s: %d components, %d pins; %s: %d components" % (
        placed_path, len(placed["components"]), len(placed["pins"]), start_path, len(start["components"])))

    for design, path in ((placed, placed_path), (start, start_path)):
        unknown = sorted({master for master, _, _, _ in design["components"].values() if master not in sizes})
        if unknown:
            raise ParseError("%s has masters without a size: %s" % (path, " ".join(unknown[:5])))

    # Outline
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = core_box(placed, sites[site_name])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    ratio = die_width / die_height
    report("aspect", abs(ratio / aspect - 1) <= ASPECT_TOLERANCE,
           "die %.2f x %.2f um, %.4f:1 (aim %.2f:1 within %.0f%%), core %.2f x %.2f um" % (
               die_width, die_height, ratio, aspect, 100 * ASPECT_TOLERANCE,
               core[2] - core[0], core[3] - core[1]))

    def used_area(design):
        total = 0.0
        for master, _, _, _ in design["components"].values():
            width, height = sizes[master]
            total += width * height
        return total

    start_share = used_area(start) / core_area
    placed_share = used_area(placed) / core_area
    report("utilization", abs(start_share - utilization) <= UTILIZATION_TOLERANCE,
           "%.2f %% at the start with scan flip-flops (aim %.0f %% within %.0f point), %.2f %% placed" % (
               100 * start_share, 100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * placed_share))

    # Macros
    macro_boxes = {}
    bad_orient = []
    for name, (master, status, location, orient) in placed["components"].items():
        if master not in macros:
            continue
        if location is None:
            bad_orient.append("%s unplaced" % name)
            continue
        if orient not in ALLOWED_ORIENTS:
            bad_orient.append("%s %s" % (name, orient))
        macro_boxes[name] = cell_box(location, orient, sizes[master])
    expected = lanes + 7
    report("macro_orient", not bad_orient and len(macro_boxes) == expected,
           "%d macros, %d expected, R0/MX only%s" % (
               len(macro_boxes), expected, "; " + ", ".join(bad_orient[:4]) if bad_orient else ""))

    outside = [name for name, box in macro_boxes.items() if not inside(box, core)]
    report("macro_in_core", not outside, "%d outside the core %s" % (len(outside), " ".join(outside[:3])))

    names = sorted(macro_boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(macro_boxes[a], macro_boxes[b])]
    report("macro_overlap", not clashes, "%d overlapping pairs %s" % (
        len(clashes), " ".join("%s/%s" % pair for pair in clashes[:2])))

    # Halos: a blockage for each macro, and no cell in any halo
    halo_boxes = {name: (max(box[0] - halo, core[0]), max(box[1] - pin_halo, core[1]),
                         min(box[2] + halo, core[2]), min(box[3] + pin_halo, core[3]))
                  for name, box in macro_boxes.items()}
    covered = {name for name, box in halo_boxes.items()
               if any(inside(box, blockage) for _, blockage in placed["blockages"])}
    intruders = []
    for name, (master, status, location, orient) in placed["components"].items():
        if master in macros or location is None:
            continue
        box = cell_box(location, orient, sizes[master])
        for macro, halo_box in halo_boxes.items():
            if overlaps(box, halo_box):
                intruders.append("%s in %s" % (name, macro))
                break
    report("halo", len(covered) == len(halo_boxes) and not intruders,
           "%.1f um, %.1f um on the pin edges; %d of %d halos blocked, %d cells inside %s" % (
               halo, pin_halo, len(covered), len(halo_boxes), len(intruders), " ".join(intruders[:2])))

    unplaced = [name for name, (_, status, location, _) in placed["components"].items() if location is None]
    report("placed", not unplaced, "%d unplaced cells %s" % (len(unplaced), " ".join(unplaced[:3])))

    # Pins
    def edge_of(box):
        edges = []
        if abs(box[0] - die[0]) < 1e-3:
            edges.append("west")
        if abs(box[2] - die[2]) < 1e-3:
            edges.append("east")
        if abs(box[1] - die[1]) < 1e-3:
            edges.append("south")
        if abs(box[3] - die[3]) < 1e-3:
            edges.append("north")
        return edges

    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for edge, patterns in (("west", WEST_PINS), ("east", EAST_PINS), ("south", south_pins + ["clk"])):
        chosen = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in chosen
                 if not signal_pins[name]["boxes"] or any(edge not in edge_of(box) for _, box in signal_pins[name]["boxes"])]
        report("pins_" + edge, chosen and not wrong, "%d pins, %d off the %s edge %s" % (
            len(chosen), len(wrong), edge, " ".join(wrong[:3])))

    others = [name for name in signal_pins
              if not any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PINS + EAST_PINS + south_pins + ["clk"])]
    report("pins_listed", not others, "%d signal pins with no edge %s" % (len(others), " ".join(others[:3])))

    clk = signal_pins.get("clk")
    if clk is None or not clk["boxes"]:
        report("clk_corner", False, "no clk pin")
    else:
        box = clk["boxes"][0][1]
        distance = ((box[0] + box[2]) / 2 - die[0])
        report("clk_corner", "south" in edge_of(box) and distance <= CLK_CORNER_UM,
               "clk on the south edge %.1f um from the south-west corner (limit %.0f)" % (distance, CLK_CORNER_UM))

    high_pins = [name for name, pin in signal_pins.items()
                 if any(layer not in SIGNAL_LAYERS for layer, _ in pin["boxes"])]
    high_routes = sorted(layer for layer in placed["route_layers"] if layer not in SIGNAL_LAYERS)
    report("signal_layers", not high_pins and not high_routes,
           "%d pins and routes on %s above Metal5 %s" % (
               len(high_pins), " ".join(high_routes) or "no layer", " ".join(high_pins[:3])))

    # Supply taps
    north = die[3]
    south = die[1]
    supply = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    tap_notes = []
    tap_ok = sorted(supply) == ["VDD", "VSS"]
    for name in ("VDD", "VSS"):
        boxes = supply.get(name, {"boxes": []})["boxes"]
        on_layer = [box for layer, box in boxes if layer == SUPPLY_LAYER]
        north_taps = [box for box in on_layer if abs(box[3] - north) < 1e-3]
        south_taps = [box for box in on_layer if abs(box[1] - south) < 1e-3]
        tap_ok = tap_ok and len(boxes) == 2 * TAPS_PER_EDGE and len(on_layer) == len(boxes) \
            and len(north_taps) == TAPS_PER_EDGE and len(south_taps) == TAPS_PER_EDGE
        tap_notes.append("%s %d (%d north, %d south)" % (name, len(boxes), len(north_taps), len(south_taps)))
    if "TopMetal2" in placed["special_layers"]:
        tap_ok = False
        tap_notes.append("TopMetal2 in the grid")
    report("supply_taps", tap_ok, "on %s: %s; %d supply pins" % (SUPPLY_LAYER, ", ".join(tap_notes), len(supply)))

    # Scan
    plain = [name for name, (master, _, _, _) in placed["components"].items() if master in plain_flops]
    scanned = sum(1 for master, _, _, _ in placed["components"].values() if master in scan_flops)
    report("scan_flops", not plain and scanned > 0, "%d scan flip-flops, %d without scan %s" % (
        scanned, len(plain), " ".join(plain[:3])))

    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--block", default=os.environ.get("BLOCK", "newent_flc"),
                        help="block whose own settings, if any, follow the common ones")
    parser.add_argument("--level", default=os.environ.get("LEVEL", ""),
                        help="level whose own settings, if any, follow the block's")
    args = parser.parse_args()
    try:
        text = open(args.settings).read()
        names = [args.block] + ([args.level] if args.level and args.level != args.block else [])
        for name in names:
            path = os.path.join(os.path.dirname(args.settings), name + ".tcl")
            if os.path.exists(path):
                text += "\n" + open(path).read()
        values = read_settings_text(text)
        passed = run_checks(args.placed, args.start, values)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print("FAIL parse            %s" % error)
        return 2
    print("floorplan check %s" % ("passed" if passed else "failed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
