#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py    DC current density of the supply grid
# ------------------------------------------------------------------
# The IR check (scripts/ir_peak.py) solves each rail's grid for three
# activity windows and writes the current of every resistor of the
# solution to RAIL.em.csv, in amperes. The solution is linear in the
# load, so each window is judged at 1.25 times its own currents.
# A metal resistor is judged by the current through the cross-section
# of the shape that holds it, over the shape's width times the limit in
# mA per um. Where the solver runs resistors side by side in one shape,
# their currents at the cross-section are added. A via array is judged
# by the summed current of its resistors over its cut count times the
# limit in mA per cut. The limits are the technology LEF's
# DCCURRENTDENSITY AVERAGE.
# The check fails above 100%, and also on a missing solution, a grid
# layer without a limit, a line it can't read, or a resistor on no
# shape of the layout. Resistors off the grid's shapes with both ends
# inside standard cells belong to the cells' own supply pins, which the
# solver joins to the rails. They are counted but not judged.
# Signal and clock nets are not judged, since the LEF gives no AC
# limits.
# Failing cases: --limit-scale 0.2 on a block, and --self-test.

import argparse
import bisect
import math
import os
import re
import shutil
import sys
import tempfile

PEAK_FACTOR = 1.25
LIMIT_PCT   = 100.0
RAILS       = ("VDD", "VSS")
WINDOWS     = (("BIST", "bist"), ("workload", "workload"), ("groups", "groups"))
BUCKET_UM   = 20.0
TOLERANCE   = 0.0015
VIA_REACH_UM = 2.0
EM_HEADER   = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
PEAK_LINE   = re.compile(r"^Peak\s+(\w+), ([\d.]+) mW", re.M)


class CheckError(Exception):
    pass


# ==================================================================
# LEF
# ==================================================================
def lef_statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("LEF %s not read: %s" % (path, error))
    text = re.sub(r"#[^\n]*", "", text)
    return text


def read_tech_lef(path, limit_scale):
    """Layers in order with type and DC average limit; tech vias."""
    text = lef_statements(path)
    layers = []
    kind = {}
    limit = {}
    vias = {}
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
        elif len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            index += 1
            while index < len(lines):
                words = lines[index].replace(";", " ; ").split()
                if words[:2] == ["END", name]:
                    break
                if words[:1] == ["TYPE"]:
                    kind[name] = words[1]
                    layers.append(name)
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    try:
                        limit[name] = float(words[2]) * limit_scale
                    except (IndexError, ValueError):
                        raise CheckError("%s: DCCURRENTDENSITY of %s not read: %s" % (path, name, lines[index].strip()))
                elif words[:1] == ["DCCURRENTDENSITY"]:
                    raise CheckError("%s: DCCURRENTDENSITY of %s is not AVERAGE: %s" % (path, name, lines[index].strip()))
                index += 1
        elif len(words) >= 2 and words[0] == "VIA" and words[1] != ";" and words[-1] != ";":
            name = words[1]
            shapes = []
            layer = None
            index += 1
            while index < len(lines):
                words = lines[index].replace(";", " ; ").split()
                if words[:2] == ["END", name]:
                    break
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, [float(value) for value in words[1:5]]))
                index += 1
            vias[name] = shapes
        index += 1
    if not layers:
        raise CheckError("no layers in %s" % path)
    return layers, kind, limit, vias


def read_macro_lefs(paths):
    """Size of every macro, and the supply pin shapes of each, in um."""
    sizes = {}
    pins = {}
    blocks = set()
    for path in paths:
        lines = lef_statements(path).split("\n")
        macro = None
        pin = None
        use = None
        layer = None
        shapes = []
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                pins.setdefault(macro, {})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS" and len(words) >= 2 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and len(words) >= 2:
                pin, use, layer, shapes = words[1], None, None, []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                shapes.append((layer, [float(value) for value in words[1:5]]))
            elif pin and words[0] == "POLYGON" and use in ("POWER", "GROUND"):
                raise CheckError("%s: polygon in supply pin %s of %s is not read" % (path, pin, macro))
            elif pin and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    pins[macro][pin] = shapes
                pin = None
    if not sizes:
        raise CheckError("no macro sizes in the LEFs")
    return sizes, dict((macro, pins[macro]) for macro in blocks if macro in pins)


# ==================================================================
# DEF
# ==================================================================
class Shape:
    """A rectangle of the grid: wire, macro pin or via footprint."""
    __slots__ = ("layer", "x0", "y0", "x1", "y1", "width", "axis", "what", "cuts", "top", "resistors")

    def __init__(self, layer, x0, y0, x1, y1, width, axis, what, cuts=0, top=None):
        self.layer, self.x0, self.y0, self.x1, self.y1 = layer, x0, y0, x1, y1
        self.width, self.axis, self.what, self.cuts, self.top = width, axis, what, cuts, top
        self.resistors = []

    def holds(self, x, y):
        return (self.x0 - TOLERANCE <= x <= self.x1 + TOLERANCE
                and self.y0 - TOLERANCE <= y <= self.y1 + TOLERANCE)


def def_tokens(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def read_via_defs(tokens, start, units, tech_vias, layer_kind):
    """VIAS section: name -> (bottom, cut, top, cuts, footprint boxes)."""
    vias = {}
    index = start
    while tokens[index] != "END":
        if tokens[index] != "-":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        fields = {}
        rects = []
        while tokens[index] != ";":
            if tokens[index] == "+":
                key = tokens[index + 1]
                index += 2
                values = []
                while tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                if key == "RECT":
                    layer = values[0]
                    numbers = [float(value) / units for value in values if value not in ("(", ")")][0:4]
                    rects.append((layer, numbers))
                else:
                    fields[key] = values
            else:
                index += 1
        index += 1
        if "VIARULE" in fields:
            for key in ("PATTERN", "ORIGIN", "OFFSET"):
                if key in fields:
                    raise CheckError("via %s: %s is not read" % (name, key))
            try:
                cut_x, cut_y = [float(value) / units for value in fields["CUTSIZE"]]
                bottom, cut, top = fields["LAYERS"]
                space_x, space_y = [float(value) / units for value in fields["CUTSPACING"]]
                bot_x, bot_y, top_x, top_y = [float(value) / units for value in fields["ENCLOSURE"]]
                rows, cols = [int(value) for value in fields.get("ROWCOL", ["1", "1"])]
            except (KeyError, ValueError):
                raise CheckError("via %s: rule fields not read: %s" % (name, fields))
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            boxes = [(bottom, (-width / 2 - bot_x, -height / 2 - bot_y, width / 2 + bot_x, height / 2 + bot_y)),
                     (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]
            vias[name] = (bottom, cut, top, rows * cols, boxes)
        elif rects:
            vias[name] = via_from_rects(name, rects, layer_kind)
        else:
            raise CheckError("via %s has neither a rule nor rectangles" % name)
    for name, shapes in tech_vias.items():
        if name not in vias and shapes:
            vias[name] = via_from_rects(name, shapes, layer_kind)
    return vias, index


def via_from_rects(name, rects, layer_kind):
    cut_layers = sorted(set(layer for layer, box in rects if layer_kind.get(layer) == "CUT"))
    metal_layers = [layer for layer in dict.fromkeys(layer for layer, box in rects) if layer_kind.get(layer) == "ROUTING"]
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise CheckError("via %s: layers %s not read as one cut between two metals" % (name, [l for l, b in rects]))
    cuts = sum(1 for layer, box in rects if layer == cut_layers[0])
    boxes = []
    for metal in metal_layers:
        own = [box for layer, box in rects if layer == metal]
        boxes.append((metal, (min(b[0] for b in own), min(b[1] for b in own),
                              max(b[2] for b in own), max(b[3] for b in own))))
    return (metal_layers[0], cut_layers[0], metal_layers[1], cuts, boxes)


def transform(orient, origin, size, box):
    ox, oy = origin
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "FS":
        return (ox + x0, oy + height - y1, ox + x1, oy + height - y0)
    if orient == "S":
        return (ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0)
    if orient == "FN":
        return (ox + width - x1, oy + y0, ox + width - x0, oy + y1)
    raise CheckError("orientation %s is not read" % orient)


def read_def(path, tech_vias, layer_kind, macro_sizes, macro_pins):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("DEF %s not read: %s" % (path, error))
    tokens = def_tokens(text)
    units = None
    vias = {}
    components = []
    nets = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            index += 2
        elif token == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            units = float(tokens[index + 3])
            index += 4
        elif token == "VIAS" and units:
            vias, index = read_via_defs(tokens, index + 3, units, tech_vias, layer_kind)
        elif token == "COMPONENTS" and units:
            index += 3
            while tokens[index] != "END":
                if tokens[index] == "-":
                    name, master = tokens[index + 1], tokens[index + 2]
                    index += 3
                    place = None
                    while tokens[index] != ";":
                        if tokens[index] in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                            place = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units,
                                     tokens[index + 5])
                        index += 1
                    if place:
                        components.append((name, master, place))
                index += 1
        elif token == "SPECIALNETS" and units:
            index += 3
            while tokens[index] != "END":
                if tokens[index] == "-":
                    name = tokens[index + 1]
                    start = index
                    while tokens[index] != ";":
                        index += 1
                    nets[name] = tokens[start:index]
                index += 1
        else:
            index += 1
    if units is None:
        raise CheckError("DEF %s has no UNITS" % path)
    for rail in RAILS:
        if rail not in nets:
            raise CheckError("DEF %s has no special net %s" % (path, rail))
    return units, vias, components, nets


def net_shapes(name, tokens, units, vias, layer_kind):
    """Wires and via arrays of one special net, in um."""
    wires = []
    arrays = []
    pin_names = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pin_names.append(tokens[index + 2])
        index += 4
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            routing = True
            index += 2
            if tokens[index - 1] == "SHIELD":
                index += 1
        elif token == "NEW" and routing:
            index += 1
        elif token == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT"):
            routing = False
            index += 3
            continue
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
            raise CheckError("net %s: %s shapes are not read" % (name, tokens[index + 1]))
        else:
            raise CheckError("net %s: token '%s' not read at %d" % (name, token, index))
        # One segment: layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] points [via]
        layer = tokens[index]
        if layer_kind.get(layer) != "ROUTING":
            raise CheckError("net %s: segment on '%s', not a metal" % (name, layer))
        try:
            width = float(tokens[index + 1]) / units
        except ValueError:
            raise CheckError("net %s: width '%s' not read" % (name, tokens[index + 1]))
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise CheckError("net %s: point %s not read" % (name, values))
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = end + 1
        if not points:
            raise CheckError("net %s: segment on %s without points" % (name, layer))
        if index < len(tokens) and tokens[index] in vias:
            via = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                raise CheckError("net %s: via arrays (DO) are not read" % name)
            if len(points) != 1:
                raise CheckError("net %s: via %s after %d points" % (name, via, len(points)))
            bottom, cut, top, cuts, boxes = vias[via]
            x, y = points[0]
            union = (min(x + box[0] for layer_, box in boxes), min(y + box[1] for layer_, box in boxes),
                     max(x + box[2] for layer_, box in boxes), max(y + box[3] for layer_, box in boxes))
            arrays.append(Shape(bottom, union[0], union[1], union[2], union[3], 0.0, None,
                                "%s at %.3f, %.3f" % (via, x, y), cuts, top))
            arrays[-1].axis = cut
        elif index < len(tokens) and re.match(r"^[A-Za-z_]", tokens[index]) and tokens[index] not in ("NEW", "+"):
            raise CheckError("net %s: via '%s' is not defined" % (name, tokens[index]))
        elif len(points) < 2 or width <= 0.0:
            raise CheckError("net %s: wire on %s with %d points and width %.3f" % (name, layer, len(points), width))
        else:
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if xa != xb and ya != yb:
                    raise CheckError("net %s: diagonal wire on %s" % (name, layer))
                half = width / 2
                axis = 0 if ya == yb else 1
                wires.append(Shape(layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half,
                                   max(ya, yb) + half, width, axis, "%s wire" % layer))
    return wires, arrays, pin_names


# ==================================================================
# Spatial index
# ==================================================================
class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, shape, margin=TOLERANCE):
        low_x, high_x = shape.x0 - margin, shape.x1 + margin
        low_y, high_y = shape.y0 - margin, shape.y1 + margin
        for bx in range(int(math.floor(low_x / BUCKET_UM)), int(math.floor(high_x / BUCKET_UM)) + 1):
            for by in range(int(math.floor(low_y / BUCKET_UM)), int(math.floor(high_y / BUCKET_UM)) + 1):
                self.buckets.setdefault((key, bx, by), []).append(shape)

    def near(self, key, x, y):
        return self.buckets.get((key, int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), ())

    def find(self, key, xa, ya, xb, yb):
        bucket = self.buckets.get((key, int(math.floor(xa / BUCKET_UM)), int(math.floor(ya / BUCKET_UM))), ())
        return [shape for shape in bucket if shape.holds(xa, ya) and shape.holds(xb, yb)]


# ==================================================================
# Solution
# ==================================================================
def read_solution(path):
    if not os.path.isfile(path):
        raise CheckError("solution %s not found" % path)
    resistors = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != EM_HEADER:
            raise CheckError("%s: header not read: %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                resistors.append((fields[0], float(fields[1]), float(fields[2]),
                                  fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6]))))
            except ValueError:
                raise CheckError("%s line %d not read: %s" % (path, number, line.strip()))
    if not resistors:
        raise CheckError("%s holds no resistor" % path)
    return resistors


def judge_rail(rail, resistors, index, cells, limit, layer_kind, factor):
    """Worst ratio of each layer for one rail and window."""
    matched = []
    cell_pins = 0
    for layer0, xa, ya, layer1, xb, yb, current in resistors:
        if layer0 == layer1:
            shapes = index.find((rail, layer0), xa, ya, xb, yb)
            if shapes:
                shape = max(shapes, key=lambda item: item.width)
                shape.resistors.append((xa, ya, xb, yb, current))
                matched.append(shape)
                continue
            # Each end inside a standard cell, not always the same one:
            # the solver joins the pins of the cells on both sides of a rail
            if (layer_kind.get(layer0) == "ROUTING" and cells.find(("cell", "all"), xa, ya, xa, ya)
                    and cells.find(("cell", "all"), xb, yb, xb, yb)):
                cell_pins += 1
                continue
            raise CheckError("%s resistor on %s from %.4f, %.4f to %.4f, %.4f lies on no grid shape"
                             % (rail, layer0, xa, ya, xb, yb))
        # The solver joins a via to nodes of each layer that can lie beside
        # the array: the nearest array within VIA_REACH_UM of the middle
        # of the resistor serves.
        middle_x, middle_y = (xa + xb) / 2, (ya + yb) / 2
        shapes = []
        for key in ((rail, "via", layer0, layer1), (rail, "via", layer1, layer0)):
            shapes += [shape for shape in index.near(key, middle_x, middle_y)
                       if shape.x0 - VIA_REACH_UM <= middle_x <= shape.x1 + VIA_REACH_UM
                       and shape.y0 - VIA_REACH_UM <= middle_y <= shape.y1 + VIA_REACH_UM]
        if not shapes:
            raise CheckError("%s resistor from %s at %.4f, %.4f to %s at %.4f, %.4f lies in no via array"
                             % (rail, layer0, xa, ya, layer1, xb, yb))
        middle = ((xa + xb) / 2, (ya + yb) / 2)
        shape = min(shapes, key=lambda item: abs((item.x0 + item.x1) / 2 - middle[0]) + abs((item.y0 + item.y1) / 2 - middle[1]))
        shape.resistors.append((xa, ya, xb, yb, current))
        matched.append(shape)

    worst = {}
    seen = set()
    for shape in matched:
        if id(shape) in seen:
            continue
        seen.add(id(shape))
        if shape.cuts:
            layer = shape.axis
            if layer not in limit:
                raise CheckError("via layer %s has no DC current limit in the LEF" % layer)
            total = sum(item[4] for item in shape.resistors)
            ratio = 100.0 * total * 1000.0 * factor / (shape.cuts * limit[layer])
            entry = (ratio, total * 1000.0 * factor, "%d cuts" % shape.cuts, shape.what)
            count = 1
        else:
            layer = shape.layer
            if layer not in limit:
                raise CheckError("metal layer %s has no DC current limit in the LEF" % layer)
            entry, count = cross_section(shape, limit[layer], factor)
        best = worst.get(layer)
        if best is None:
            worst[layer] = [entry, len(shape.resistors)]
        else:
            best[1] += len(shape.resistors)
            if entry[0] > best[0][0]:
                best[0] = entry
        shape.resistors = []
    return worst, cell_pins


def cross_section(shape, limit_ma_um, factor):
    """Worst current through a cross-section of one shape."""
    along = []
    across = []
    for xa, ya, xb, yb, current in shape.resistors:
        if shape.axis == 1:
            low, high = sorted((ya, yb))
        else:
            low, high = sorted((xa, xb))
        if high - low > 1e-6:
            along.append((low, high, current, (xa + xb) / 2, (ya + yb) / 2))
        else:
            across.append((current, (xa + xb) / 2, (ya + yb) / 2))
    best = (0.0, 0.0, (0.0, 0.0))
    if along:
        marks = sorted(set([item[0] for item in along] + [item[1] for item in along]))
        level = [0.0] * (len(marks) + 1)
        for low, high, current, x, y in along:
            level[bisect.bisect_left(marks, low)] += current
            level[bisect.bisect_left(marks, high)] -= current
        running = 0.0
        for position in range(len(marks)):
            running += level[position]
            level[position] = running
        for low, high, current, x, y in along:
            middle = (low + high) / 2
            total = level[bisect.bisect_right(marks, middle) - 1]
            if total > best[0]:
                best = (total, total, (x, y))
    for current, x, y in across:
        if current > best[0]:
            best = (current, current, (x, y))
    total = best[0]
    ratio = 100.0 * total * 1000.0 * factor / (shape.width * limit_ma_um)
    place = "%s %.3f um, at %.2f, %.2f" % (shape.what, shape.width, best[2][0], best[2][1])
    return (ratio, total * 1000.0 * factor, "%.3f um" % shape.width, place), len(shape.resistors)


# ==================================================================
# Check
# ==================================================================
def build_index(args, layer_kind, tech_vias, limit):
    macro_sizes, macro_pins = read_macro_lefs(args.cell_lef + args.macro_lef)
    units, vias, components, nets = read_def(args.def_file, tech_vias, layer_kind, macro_sizes, macro_pins)
    index = Index()
    cells = Index()
    counts = {}
    layers_of = {}
    for rail in RAILS:
        wires, arrays, pin_names = net_shapes(rail, nets[rail], units, vias, layer_kind)
        if not wires or not arrays:
            raise CheckError("special net %s has %d wires and %d vias" % (rail, len(wires), len(arrays)))
        for shape in wires:
            index.add((rail, shape.layer), shape)
        for shape in arrays:
            index.add((rail, "via", shape.layer, shape.top), shape, VIA_REACH_UM)
        pins = 0
        for name, master, (x, y, orient) in components:
            if master not in macro_sizes or not macro_pins.get(master):
                continue
            for pin, shapes in macro_pins[master].items():
                if pin not in pin_names:
                    continue
                for layer, box in shapes:
                    x0, y0, x1, y1 = transform(orient, (x, y), macro_sizes[master], box)
                    shape = Shape(layer, x0, y0, x1, y1, min(x1 - x0, y1 - y0), 0 if x1 - x0 >= y1 - y0 else 1,
                                  "%s pin %s of %s" % (layer, pin, name))
                    index.add((rail, layer), shape)
                    pins += 1
        counts[rail] = (len(wires), len(arrays), pins)
        layers_of[rail] = set(shape.layer for shape in wires) | set(shape.axis for shape in arrays)
    # Standard cells: every placed master that is not a block
    for name, master, (x, y, orient) in components:
        if master in macro_sizes and master not in macro_pins:
            width, height = macro_sizes[master]
            cells.add(("cell", "all"), Shape("cell", x, y, x + width, y + height, 0.0, 0, name))
    return index, cells, counts, layers_of


def run_check(args):
    layers, layer_kind, limit, tech_vias = read_tech_lef(args.tech_lef, args.limit_scale)
    report = open(os.path.join(args.ir_dir, "report.txt")).read() if os.path.isfile(
        os.path.join(args.ir_dir, "report.txt")) else None
    if report is None:
        raise CheckError("IR report %s not found" % os.path.join(args.ir_dir, "report.txt"))
    peak = PEAK_LINE.findall(report)
    if len(peak) != 1:
        raise CheckError("no peak line in %s" % os.path.join(args.ir_dir, "report.txt"))
    index, cells, counts, layers_of = build_index(args, layer_kind, tech_vias, limit)

    results = {}
    cell_pins = {}
    for window, folder in WINDOWS:
        for rail in RAILS:
            resistors = read_solution(os.path.join(args.ir_dir, folder, "%s.em.csv" % rail))
            worst, pins = judge_rail(rail, resistors, index, cells, limit, layer_kind, args.factor)
            cell_pins[(window, rail)] = (pins, len(resistors))
            for layer, (entry, count) in worst.items():
                key = (layer, rail)
                if key not in results or entry[0] > results[key][0][0]:
                    results[key] = (entry, count, window)
    for rail in RAILS:
        unsolved = sorted(layer for layer in layers_of[rail] if (layer, rail) not in results)
        if unsolved:
            raise CheckError("%s has grid shapes on %s but no resistor of the solution there"
                             % (rail, ", ".join(unsolved)))
    grid_layers = [layer for layer in layers if any((layer, rail) in results for rail in RAILS)]
    lines = [
        "Current density of the supply grid at %.2f times each window's draw" % args.factor,
        "",
        "Layout       %s" % args.def_file,
        "Solutions    %s/{bist,workload,groups}/{VDD,VSS}.em.csv (peak %s, %s mW)"
        % (args.ir_dir, peak[0][0], peak[0][1]),
        "Limits       DCCURRENTDENSITY AVERAGE of %s%s" % (args.tech_lef,
                                                      "" if args.limit_scale == 1.0 else
                                                      ", scaled by %g" % args.limit_scale),
        "Shapes       " + "; ".join("%s %d wires, %d via arrays, %d macro pin shapes" % ((rail,) + counts[rail])
                                    for rail in RAILS),
        "",
        "Layer      Rail  Limit          Resistors  Worst %   mA       Width or cuts  Window    Place",
    ]
    failed = []
    for layer in grid_layers:
        unit = "mA/cut" if layer_kind[layer] == "CUT" else "mA/um"
        for rail in RAILS:
            if (layer, rail) not in results:
                continue
            (ratio, current, size, place), count, window = results[(layer, rail)]
            lines.append("%-10s %-5s %5.2f %-7s %9d  %7.2f  %7.3f  %-13s  %-8s  %s"
                         % (layer, rail, limit[layer], unit, count, ratio, current, size, window, place))
            if ratio > LIMIT_PCT:
                failed.append("%s %s %.1f%%" % (layer, rail, ratio))
    lines += ["", "Resistors inside standard cells' own supply pins, not judged:"]
    for window, folder in WINDOWS:
        lines.append("  %-9s " % window + ", ".join("%s %d of %d" % (rail, cell_pins[(window, rail)][0],
                                                                    cell_pins[(window, rail)][1]) for rail in RAILS))
    lines += ["Signal and clock nets are not judged: the technology LEF gives no AC current limits.", ""]
    if failed:
        lines.append("FAIL current_density: %s over %.0f%% of the DC average limit" % (", ".join(failed), LIMIT_PCT))
    else:
        lines.append("PASS current_density: every grid layer and via layer of both rails within %.0f%% of the DC "
                     "average limit at %.2f times the draw" % (LIMIT_PCT, args.factor))
    return "\n".join(lines) + "\n", not failed


# ==================================================================
# Self-test
# ==================================================================
SELF_DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_test + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 50 50 50 50  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal4 STRAP_WIDTH + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_test ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal4 1000 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW Metal4 0 + SHAPE STRIPE ( 60000 60000 ) via4_test ;
END SPECIALNETS
END DESIGN
"""


def self_test(tech_lef):
    """Passes on a small grid, fails on each bad input."""
    folder = tempfile.mkdtemp(prefix="current_density_")
    try:
        lef_dir = os.path.join(folder, "lef")
        os.makedirs(lef_dir)
        empty_lef = os.path.join(lef_dir, "cells.lef")
        with open(empty_lef, "w") as handle:
            handle.write("MACRO none\n  SIZE 1 BY 1 ;\nEND none\n")

        def write_case(name, strap_nm=1000, em_extra="", lef_edit=None, drop_rail=None):
            case = os.path.join(folder, name)
            ir_dir = os.path.join(case, "ir")
            for window, sub in WINDOWS:
                os.makedirs(os.path.join(ir_dir, sub))
                for rail in RAILS:
                    if rail == drop_rail and sub == "bist":
                        continue
                    base = 50.0 if rail == "VDD" else 60.0
                    # 1.4 mA along the Metal4 strap, 1.0 mA through the via
                    rows = [EM_HEADER,
                            "Metal4,%.4f,10.0000,Metal4,%.4f,%.4f,1.400e-03" % (base, base, base),
                            "Metal4,%.4f,%.4f,Metal5,%.4f,%.4f,1.000e-03" % (base, base, base + 0.2, base),
                            "Metal5,10.0000,%.4f,Metal5,%.4f,%.4f,1.000e-03" % (base, base, base)]
                    with open(os.path.join(ir_dir, sub, "%s.em.csv" % rail), "w") as handle:
                        handle.write("\n".join(rows) + "\n" + em_extra)
            with open(os.path.join(ir_dir, "report.txt"), "w") as handle:
                handle.write("Peak         BIST, 10.00 mW (slow corner), solved with its own activity\n")
            with open(os.path.join(case, "tiny.def"), "w") as handle:
                handle.write(SELF_DEF.replace("STRAP_WIDTH", str(strap_nm)))
            lef = tech_lef
            if lef_edit:
                lef = os.path.join(case, "tech.lef")
                with open(tech_lef) as source, open(lef, "w") as handle:
                    handle.write(lef_edit(source.read()))
            return argparse.Namespace(def_file=os.path.join(case, "tiny.def"), tech_lef=lef, cell_lef=[empty_lef],
                                      macro_lef=[], ir_dir=ir_dir, factor=PEAK_FACTOR, limit_scale=1.0)

        def drop_via4_limit(text):
            return re.sub(r"(LAYER Via4\b.*?)DCCURRENTDENSITY AVERAGE [\d.]+ ;", r"\1", text, count=1, flags=re.S)

        cases = [
            ("good grid", write_case("good"), True),
            ("strap thinned to 0.5 um", write_case("thin", strap_nm=500), False),
            ("limit scaled by 0.5", write_case("scaled"), False),
            ("missing solution", write_case("missing", drop_rail="VSS"), None),
            ("via layer without a limit", write_case("nolimit", lef_edit=drop_via4_limit), None),
            ("unparsed line", write_case("unparsed", em_extra="Metal4,1.0,2.0,Metal4\n"), None),
            ("resistor off the grid", write_case("offgrid", em_extra="Metal4,5.0,5.0,Metal4,5.0,6.0,1e-3\n"), None),
        ]
        cases[2][1].limit_scale = 0.5
        wrong = []
        for name, case, expected in cases:
            try:
                text, passed = run_check(case)
                outcome = passed
            except CheckError as error:
                text, outcome = "error: %s\n" % error, None
            # 1.4 mA x 1.25 on a 1 um Metal4 strap of 2 mA/um is 87.5%
            if outcome != expected:
                wrong.append("%s: %s, expected %s\n%s" % (name, outcome, expected, text))
            else:
                print("self-test %-26s %s" % (name, {True: "passes", False: "fails", None: "stops"}[outcome]))
        if wrong:
            print("current_density self-test FAIL\n" + "\n".join(wrong))
            return 1
        print("current_density self-test PASS: a good grid passes; a thinned strap and a scaled limit fail; "
              "a missing solution, a layer without a limit, an unparsed line and an off-grid resistor stop it")
        return 0
    finally:
        shutil.rmtree(folder, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="standard cell LEF")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="macro LEFs")
    parser.add_argument("--ir-dir", help="folder of the IR check, with report.txt and a folder a window")
    parser.add_argument("--factor", type=float, default=PEAK_FACTOR, help="multiple of each window's draw")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scale of the LEF's limits, for a failing case")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.tech_lef)
    if not (args.def_file and args.ir_dir and args.out and args.cell_lef):
        parser.error("--def, --cell-lef, --ir-dir and --out are needed")
    try:
        text, passed = run_check(args)
    except (OSError, CheckError) as error:
        print("FAIL current_density: %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
