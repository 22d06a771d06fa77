# ------------------------------------------------------------------
# newent_flc8_135.mk    Make settings of the 135 MHz speed grade
# ------------------------------------------------------------------

include flow/newent_flc8.mk

BLOCK           := newent_flc8
BLOCK_DIR       := build/newent_flc8_135
DESIGN_JSON     := designs/newent_flc8_135.json
LAYOUT_IMAGE    := doc/newent_flc8_135_layout.png
PLACEMENT_IMAGE := doc/newent_flc8_135_placement.png

# The grade's global route of revision D leaves 263 tracks over capacity
# at the west mouths of the bank column's channels beside lanes 3 to 5,
# which detailed routing cleared with no violation on its trial (runs/20).
ROUTE_OVERFLOW_LIMIT := 400

# Read by every constraint file through the environment
CLK_PERIOD_NS   := 7.407
export CLK_PERIOD_NS

# Checks of the grade's early macros and read registers, which make
# signoff runs beside the common ones
LEVEL_CHECKS    := check-clock-faults macro-paths macro-paths-faults
