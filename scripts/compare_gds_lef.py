# ------------------------------------------------------------------
# compare_gds_lef.py    GDS boundary, pins and labels against the LEF
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/compare_gds_lef.py -rd gds=FILE -rd lef=FILE
#
# The layer numbers come from the kit's LEF/DEF map, the one that the
# GDS merge used. The exit code is non-zero on any difference and on
# anything that cannot be read.

import os
import re
import sys

import pya

MAP_FILE    = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
BOUNDARY    = (189, 4)
FREE_LAYERS = ["TopMetal2"]


def fail(message):
    print("compare_gds_lef: FAIL %s" % message)
    sys.exit(1)


# ==================================================================
# Layer map and LEF
# ==================================================================
def read_map(path):
    drawing, pins, labels = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                labels[purposes[0][:-4]] = (layer, datatype)
            elif "NET" in purposes:
                drawing[name] = (layer, datatype)
            elif purposes == ["PIN", "LEFPIN"]:
                pins[name] = (layer, datatype)
    if not drawing or not pins or not labels:
        fail("no drawing, pin or label layers in %s" % path)
    return drawing, pins, labels


def read_lef(path, dbu):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail("%s has no MACRO" % path)
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("%s has no SIZE" % name)

    def rects(part):
        found = []
        layer = None
        for statement in part.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                found.append((layer, tuple(int(round(float(value) / dbu)) for value in words[1:5])))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                fail("%s shapes in the LEF are not compared" % words[0])
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.S | re.M):
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.S | re.M)
        pins[pin] = [shape for port in ports for shape in rects(port)]
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
    blocked = {layer for layer, rect in rects(obstruction.group(1))} if obstruction else set()
    width, height = (int(round(float(value) / dbu)) for value in size.groups())
    return name, (0, 0, width, height), pins, blocked


# ==================================================================
# Comparison
# ==================================================================
def main():
    gds_file = globals().get("gds")
    lef_file = globals().get("lef")
    if not gds_file or not lef_file:
        fail("give -rd gds=FILE -rd lef=FILE")
    for path in (gds_file, lef_file, MAP_FILE):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    drawing, pin_layers, label_layers = read_map(MAP_FILE)

    layout = pya.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%d top cells in %s" % (len(tops), gds_file))
    top = tops[0]
    name, outline, lef_pins, blocked = read_lef(lef_file, layout.dbu)
    errors = []

    # Name and boundary
    if top.name != name:
        errors.append("top cell %s, LEF macro %s" % (top.name, name))
    index = layout.find_layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    boundary = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    if boundary != [outline]:
        errors.append("boundary %d/%d is %s, LEF SIZE gives %s" % (BOUNDARY + (boundary, outline)))
    extent = top.bbox()
    if extent.left < outline[0] or extent.bottom < outline[1] or extent.right > outline[2] or extent.top > outline[3]:
        errors.append("top cell extends to %s, past the LEF outline" % extent)

    # Pin shapes, each against the LEF's rectangles on its layer
    expected = {}
    for pin, shapes in lef_pins.items():
        for layer, rect in shapes:
            if layer not in pin_layers:
                errors.append("%s on %s, which has no pin layer in the map" % (pin, layer))
                continue
            expected.setdefault(layer, {})[rect] = pin
    counts = {}
    for layer, (number, datatype) in sorted(pin_layers.items()):
        index = layout.find_layer(number, datatype)
        found = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                    errors.append("pin shape on %s is not a rectangle: %s" % (layer, shape))
                    continue
                box = shape.bbox()
                found.add((box.left, box.bottom, box.right, box.top))
        wanted = set(expected.get(layer, {}))
        for rect in sorted(wanted - found)[:5]:
            errors.append("LEF pin %s on %s at %s has no GDS pin shape" % (expected[layer][rect], layer, rect))
        for rect in sorted(found - wanted)[:5]:
            errors.append("GDS pin shape on %s at %s is no LEF pin" % (layer, rect))
        if wanted or found:
            counts[layer] = [len(wanted), len(found), len(wanted & found), 0]

    # Labels, each inside a pin shape of its own name
    for layer, (number, datatype) in sorted(label_layers.items()):
        index = layout.find_layer(number, datatype)
        shapes = expected.get(layer, {})
        labelled = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    continue
                point = shape.text.trans.disp
                inside = [rect for rect, pin in shapes.items() if pin == shape.text.string
                          and rect[0] <= point.x <= rect[2] and rect[1] <= point.y <= rect[3]]
                if not inside:
                    errors.append("label %s on %s at %s is on no LEF pin of that name" % (shape.text.string, layer, point))
                labelled.update(inside)
        for rect in sorted(set(shapes) - labelled)[:5]:
            errors.append("LEF pin %s on %s at %s has no label" % (shapes[rect], layer, rect))
        if layer in counts:
            counts[layer][3] = len(labelled)

    # Layers that the layout draws on, against the LEF's obstructions
    used = []
    for layer, (number, datatype) in sorted(drawing.items()):
        index = layout.find_layer(number, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            continue
        used.append(layer)
        if layer in FREE_LAYERS:
            errors.append("the GDS draws on %s" % layer)
        elif layer not in blocked and layer in pin_layers and layer.startswith(("Metal", "TopMetal")):
            errors.append("the GDS draws on %s, which the LEF does not block" % layer)

    print("compare_gds_lef: top cell %s, boundary %s um" % (top.name, pya.Box(*outline).to_dtype(layout.dbu)))
    for layer, (wanted, found, matched, labelled) in sorted(counts.items()):
        print("compare_gds_lef: %-10s %3d LEF pin shapes, %3d GDS pin shapes, %3d equal, %3d labelled"
              % (layer, wanted, found, matched, labelled))
    print("compare_gds_lef: GDS draws on %s; LEF blocks %s" % (" ".join(used), " ".join(sorted(blocked))))
    for error in errors:
        print("compare_gds_lef: FAIL %s" % error)
    if errors:
        sys.exit(1)
    print("compare_gds_lef: PASS")


main()
