#!/usr/bin/env python3
# ------------------------------------------------------------------
# placement_picture.py    Units, macros, spares and clock trunk of a DEF
# ------------------------------------------------------------------

import argparse
import glob
import re
import sys

WIDTH         = 800
MARGIN        = 10
TEXT_SCALE    = 2
TRUNK_WIDTH   = 3
BUFFER_SIZE   = 7
MARK_SIZE     = 5
SPARE_SIZE    = 6

WHITE         = (255, 255, 255)
OUTLINE       = (90, 90, 90)
MACRO_FILL    = (150, 150, 150)
MACRO_EDGE    = (40, 40, 40)
TRUNK         = (0, 0, 0)
TEXT          = (0, 0, 0)
OTHER         = (205, 205, 205)
SPARE         = (255, 0, 0)
SPARE_EDGE    = (0, 0, 0)

# Units by instance name, first match wins
UNITS = [
    ("ingress",      (31, 119, 180),  r"u_ingress\."),
    ("labeller",     (255, 127, 14),  r"u_former\.(u_labeller|u_union|u_label_|u_parent)"),
    ("accumulator",  (140, 86, 75),   r"u_former\.(u_accum|u_sums_)"),
    ("former FIFOs", (188, 189, 34),  r"u_former\."),
    ("finalizer",    (44, 160, 44),   r"u_finalizer\."),
    ("even lanes",   (118, 42, 181),  r"u_matcher\.g_lane\[[0-9]*[02468]\]\."),
    ("odd lanes",    (190, 150, 235), r"u_matcher\.g_lane\[[0-9]*[13579]\]\."),
    ("select",       (227, 119, 194), r"u_matcher\.(?!u_closer\.)"),
    ("closer",       (214, 39, 40),   r"u_matcher\.u_closer\."),
    ("egress",       (23, 190, 207),  r"u_egress\."),
    ("BIST",         (0, 110, 110),   r"u_bist\."),
    ("TAP",          (250, 200, 0),   r"u_tap\."),
]
UNITS = [(label, colour, re.compile(pattern)) for label, colour, pattern in UNITS]

# Trunk and branch buffers as the clock step names them
TRUNK_BUFFER     = re.compile(r"^clock_(trunk|sw|se|nw|ne)_")
SPARES           = re.compile(r"^spare_")

LEFT_OUT         = ("SPACER", "WELLTAP", "ANTENNACELL")
NEIGHBOUR_FANOUT = 16
MAX_ROUNDS       = 50

# 5 by 7 glyphs for the legend, descenders in an eighth row
GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    " ": ".....|.....|.....|.....|.....|.....|.....",
}


class ParseError(Exception):
    pass


# ==================================================================
# LEF and DEF
# ==================================================================
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ParseError("no cell sizes in %s" % " ".join(paths))
    return sizes, classes


def statements(handle, end):
    """DEF statements of one section, each as its list of words."""
    words = []
    for line in handle:
        if line.lstrip().startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise ParseError("no %s" % end)


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
                if len(numbers) != 4:
                    raise ParseError("die area is not a rectangle: %s" % line.strip())
                design["die"] = numbers
            elif words[0] == "COMPONENTS":
                read_components(statements(handle, "END COMPONENTS"), design["components"])
            elif words[0] == "PINS":
                read_pins(statements(handle, "END PINS"), design["pins"])
            elif words[0] == "NETS":
                read_nets(statements(handle, "END NETS"), design["nets"])
    for key, statement in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise ParseError("no %s in %s" % (statement, path))
    if not design["components"]:
        raise ParseError("no components in %s" % path)
    return design


def read_components(source, components):
    for words in source:
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        components[name] = (words[2], place)


def read_pins(source, pins):
    for words in source:
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pins[words[1]] = (float(words[index + 2]), float(words[index + 3]))


def read_nets(source, nets):
    for words in source:
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[words[1]] = connections


# ==================================================================
# Geometry
# ==================================================================
def box_of(name, design, sizes):
    master, place = design["components"][name]
    if master not in sizes:
        raise ParseError("no LEF size for %s (%s)" % (master, name))
    if place is None:
        return None
    width, height = sizes[master]
    units = design["units"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0] / units, place[1] / units, place[0] / units + width, place[1] / units + height)


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return None


def infer_units(design, named):
    """Units of the cells that synthesis numbered and that repair added.

    In each round a cell without a unit takes the one that most of its
    neighbours have, on nets of up to NEIGHBOUR_FANOUT pins, which leaves
    out clock, reset and scan enable. A tie leaves it for the next round,
    and a cell still tied at the end stays with the other logic.
    """
    neighbours = {name: [] for name in named}
    for connections in design["nets"].values():
        if len(connections) > NEIGHBOUR_FANOUT:
            continue
        members = [instance for instance, _ in connections if instance in neighbours]
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)
    units = dict(named)
    for _ in range(MAX_ROUNDS):
        changes = {}
        for name in sorted(neighbours):
            if units[name] is not None:
                continue
            votes = [0] * len(UNITS)
            for other in neighbours[name]:
                if units[other] is not None:
                    votes[units[other]] += 1
            ranked = sorted(range(len(UNITS)), key=lambda index: -votes[index])
            if votes[ranked[0]] > votes[ranked[1]]:
                changes[name] = ranked[0]
        if not changes:
            break
        units.update(changes)
    return units


def trunk_path(design, sizes):
    """Segments from the clock pin through the trunk and branch buffers."""
    nets = {net: connections for net, connections in design["nets"].items()
            if any(TRUNK_BUFFER.match(instance) for instance, _ in connections)}
    starts = [(net, pin) for net, connections in nets.items()
              for instance, pin in connections if instance == "PIN"]
    if not starts:
        raise ParseError("no port net reaches a clock trunk buffer")
    nets_of = {}
    for net, connections in nets.items():
        for instance, _ in connections:
            nets_of.setdefault(instance, []).append(net)

    def centre(instance):
        box = box_of(instance, design, sizes)
        if box is None:
            raise ParseError("clock buffer %s is not placed" % instance)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    segments = []
    buffers = []
    seen = set()
    units = design["units"]
    for start, pin in starts:
        if pin not in design["pins"]:
            raise ParseError("clock port %s has no placement" % pin)
        pending = [(start, (design["pins"][pin][0] / units, design["pins"][pin][1] / units))]
        while pending:
            net, point = pending.pop()
            for instance, _ in nets[net]:
                if not TRUNK_BUFFER.match(instance) or instance in seen:
                    continue
                seen.add(instance)
                spot = centre(instance)
                segments.append((point, spot))
                buffers.append(spot)
                pending.extend((onward, spot) for onward in nets_of[instance] if onward != net)
    return segments, buffers


# ==================================================================
# Raster
# ==================================================================
class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        row = bytes(colour) * max(0, x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def line(self, start, end, colour, width):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        low = width // 2
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            self.fill(x - low, y - low, x - low + width, y - low + width, colour)

    def text(self, x, y, words, colour, scale):
        for character in words:
            if character not in GLYPHS:
                raise ParseError("no glyph for %r" % character)
            for row, bits in enumerate(GLYPHS[character].split("|")):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_ppm(self, path):
        with open(path, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (self.width, self.height))
            handle.write(self.pixels)


# ==================================================================
# Legend
# ==================================================================
def legend_entries():
    entries = [(label, "square", colour) for label, colour, _ in UNITS]
    entries.append(("other logic", "square", OTHER))
    entries.append(("macro", "macro", MACRO_FILL))
    entries.append(("clock trunk", "trunk", TRUNK))
    entries.append(("spare cells", "spare", SPARE))
    return entries


def legend_layout(width):
    """Entries in rows, left to right, and the height of the strip."""
    swatch = 7 * TEXT_SCALE
    row_height = 8 * TEXT_SCALE + 6
    places = []
    x, y = MARGIN, 0
    for label, kind, colour in legend_entries():
        length = swatch + 6 + 6 * TEXT_SCALE * len(label)
        if x + length > width - MARGIN and x > MARGIN:
            x, y = MARGIN, y + row_height
        places.append((x, y, label, kind, colour))
        x += length + 18
    return places, y + row_height


def draw_legend(picture, top):
    swatch = 7 * TEXT_SCALE
    places, _ = legend_layout(picture.width)
    for x, y, label, kind, colour in places:
        y += top
        if kind == "trunk":
            picture.fill(x, y + swatch // 2 - 1, x + swatch, y + swatch // 2 - 1 + TRUNK_WIDTH, colour)
            half = BUFFER_SIZE // 2
            picture.fill(x + swatch // 2 - half, y + swatch // 2 - half,
                         x + swatch // 2 - half + BUFFER_SIZE, y + swatch // 2 - half + BUFFER_SIZE, colour)
        elif kind == "spare":
            draw_spares(picture, [(x + swatch // 2, y + swatch // 2)])
        else:
            picture.fill(x, y, x + swatch, y + swatch, colour)
            if kind == "macro":
                picture.frame(x, y, x + swatch, y + swatch, MACRO_EDGE)
        picture.text(x + swatch + 6, y, label, TEXT, TEXT_SCALE)


# Edges first and fills after, so that a cluster shows as one outlined
# patch rather than a heap of framed squares
def draw_spares(picture, points):
    half = SPARE_SIZE // 2
    for x, y in points:
        picture.fill(x - half, y - half, x - half + SPARE_SIZE, y - half + SPARE_SIZE, SPARE_EDGE)
    for x, y in points:
        picture.fill(x - half + 1, y - half + 1, x - half + SPARE_SIZE - 1, y - half + SPARE_SIZE - 1, SPARE)


# ==================================================================
# Drawing
# ==================================================================
def draw(design, sizes, classes, width, with_trunk, infer, marked=()):
    die = [value / design["units"] for value in design["die"]]
    scale = (width - 2 * MARGIN) / (die[2] - die[0])
    plot_height = int(round((die[3] - die[1]) * scale)) + 2 * MARGIN
    _, legend_height = legend_layout(width)
    picture = Picture(width, plot_height + legend_height + MARGIN)

    def to_x(value):
        return MARGIN + int(round((value - die[0]) * scale))

    def to_y(value):
        return plot_height - MARGIN - int(round((value - die[1]) * scale))

    def pixel_box(box):
        x0, x1 = to_x(box[0]), to_x(box[2])
        y0, y1 = to_y(box[3]), to_y(box[1])
        return x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)

    # Cells by unit, unassigned logic first so that units stay on top
    cells = {}
    macros = []
    spares = []
    unplaced = 0
    for name, (master, _) in design["components"].items():
        box = box_of(name, design, sizes)
        kind = classes.get(master, "")
        if box is None:
            unplaced += 1
            continue
        if kind.split(" ")[-1] in LEFT_OUT:
            continue
        if kind.startswith("BLOCK"):
            macros.append(box)
        elif SPARES.match(name):
            spares.append(box)
        else:
            cells[name] = box
    named = {name: unit_of(name) for name in cells}
    units = infer_units(design, named) if infer else named
    layers = {index: [] for index in [None] + list(range(len(UNITS)))}
    for name, box in cells.items():
        layers[units[name]].append(box)
    counts = []
    for index, boxes in layers.items():
        colour = OTHER if index is None else UNITS[index][1]
        for box in boxes:
            picture.fill(*pixel_box(box), colour)
        counts.append(("other logic" if index is None else UNITS[index][0],
                       sum(1 for unit in named.values() if unit == index), len(boxes)))

    # Macros
    for box in macros:
        x0, y0, x1, y1 = pixel_box(box)
        picture.fill(x0, y0, x1, y1, MACRO_FILL)
        picture.frame(x0, y0, x1, y1, MACRO_EDGE)

    # Clock trunk and branches
    buffers = []
    if with_trunk:
        segments, buffers = trunk_path(design, sizes)
        for start, end in segments:
            picture.line((to_x(start[0]), to_y(start[1])), (to_x(end[0]), to_y(end[1])), TRUNK, TRUNK_WIDTH)
        for x, y in buffers:
            half = BUFFER_SIZE // 2
            picture.fill(to_x(x) - half, to_y(y) - half, to_x(x) - half + BUFFER_SIZE,
                         to_y(y) - half + BUFFER_SIZE, TRUNK)

    # Spare cells over the units and the trunk, each square larger than
    # its cell so that a cluster shows at the usual width
    draw_spares(picture, [(to_x((box[0] + box[2]) / 2), to_y((box[1] + box[3]) / 2)) for box in spares])
    counts.append(("spare cells", len(spares), len(spares)))

    # Cells to mark, such as an ECO's, as black squares over the rest
    for name in marked:
        box = box_of(name, design, sizes) if name in design["components"] else None
        if box is None:
            raise ParseError("marked cell %s is not placed in the DEF" % name)
        x, y = to_x((box[0] + box[2]) / 2), to_y((box[1] + box[3]) / 2)
        half = MARK_SIZE // 2
        picture.frame(x - half, y - half, x - half + MARK_SIZE, y - half + MARK_SIZE, TRUNK)

    # Die outline and legend
    picture.frame(to_x(die[0]), to_y(die[3]), to_x(die[2]) + 1, to_y(die[1]) + 1, OUTLINE)
    draw_legend(picture, plot_height)
    return picture, counts, len(macros), len(buffers), unplaced


def main():
    parser = argparse.ArgumentParser(description="Placement picture by unit, with macros and clock trunk")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, or a glob")
    parser.add_argument("-o", "--output", required=True, help="binary PPM to write")
    parser.add_argument("--width", type=int, default=WIDTH, help="picture width in pixels")
    parser.add_argument("--by-name", action="store_true", help="colour only the cells whose names give a unit")
    parser.add_argument("--without-trunk", action="store_true", help="for a DEF from before the clock step")
    parser.add_argument("--mark", help="file of cell names to mark with open squares, a name a line")
    args = parser.parse_args()

    try:
        paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not paths:
            raise ParseError("no LEF matches %s" % " ".join(args.lef))
        sizes, classes = read_lef(paths)
        design = read_def(args.def_file)
        trunk = not args.without_trunk
        infer = not args.by_name
        marked = [line.strip().replace("\\[", "[").replace("\\]", "]") for line in open(args.mark)
                  if line.strip()] if args.mark else []
        picture, counts, macros, buffers, unplaced = draw(design, sizes, classes, args.width, trunk, infer, marked)
        picture.write_ppm(args.output)
    except (OSError, ParseError) as error:
        sys.exit("placement_picture: %s" % error)

    print("%-13s %8s %8s" % ("Cells", "by name", "drawn"))
    for label, by_name, drawn in counts:
        print("%-13s %8d %8d" % (label, by_name, drawn))
    print("Macros %d, clock trunk and branch buffers %d, unplaced components %d, picture %d x %d" %
          (macros, buffers, unplaced, picture.width, picture.height))


if __name__ == "__main__":
    main()
