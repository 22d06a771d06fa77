# ------------------------------------------------------------------
# merge_gds.py    Routed DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------
# Run as: klayout -zz -r flow/merge_gds.py -rd def=FINAL.def -rd gds=OUT.gds

import glob
import os
import sys

import pya

KIT         = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
REF         = os.path.join(KIT, "libs.ref")
TECH        = os.path.join(KIT, "libs.tech", "klayout", "tech")
PLATFORM    = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
TECH_LEF    = os.path.join(PLATFORM, "sg13g2_tech.lef")
CELL_LEF    = os.path.join(PLATFORM, "sg13g2_stdcell.lef")
CELL_GDS    = os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
SRAM_DIR    = os.path.join(REF, "sg13g2_sram")


def fail(message):
    print("merge_gds: %s" % message)
    sys.exit(1)


def main():
    def_file = globals().get("def")
    gds_file = globals().get("gds")
    if not def_file or not gds_file:
        fail("give -rd def=FILE -rd gds=FILE")
    for path in (def_file, TECH_LEF, CELL_LEF, CELL_GDS):
        if not os.path.isfile(path):
            fail("missing %s" % path)

    # Macros of the DEF, to read only the SRAM views that are placed
    masters = set()
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("- "):
                words = line.split()
                if len(words) > 2 and words[2].startswith("RM_IHPSG13"):
                    masters.add(words[2])

    lefs = [TECH_LEF, CELL_LEF]
    layouts = []
    for path in [CELL_GDS] + [os.path.join(SRAM_DIR, "gds", name + ".gds") for name in sorted(masters)]:
        if not os.path.isfile(path):
            fail("missing %s" % path)
        library = pya.Layout()
        library.read(path)
        layouts.append(library)
    for name in sorted(masters):
        path = os.path.join(SRAM_DIR, "lef", name + ".lef")
        if not os.path.isfile(path):
            fail("missing %s" % path)
        lefs.append(path)

    # The kit's reader settings, with every path absolute so that the
    # vias do not depend on the folder of the DEF.
    technology = pya.Technology()
    technology.load(os.path.join(TECH, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(TECH, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layouts = layouts
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%d top cells after reading %s" % (len(tops), def_file))
    top = tops[0]

    # Every placed master must now carry its drawn layout.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail("cells without layout: %s" % " ".join(sorted(empty)[:10]))

    layout.write(gds_file)
    print("merge_gds: %s written, top cell %s, %d cells, %d SRAM masters"
          % (gds_file, top.name, layout.cells(), len(masters)))


main()
