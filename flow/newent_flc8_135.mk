# ------------------------------------------------------------------
# newent_flc8_135.mk    Make settings of the 135 MHz speed grade
# ------------------------------------------------------------------

include flow/newent_flc8.mk

BLOCK           := newent_flc8
BLOCK_DIR       := build/newent_flc8_135
DESIGN_JSON     := designs/newent_flc8_135.json
LAYOUT_IMAGE    := doc/newent_flc8_135_layout.png
PLACEMENT_IMAGE := doc/newent_flc8_135_placement.png

# The grade's global route leaves a few tracks over capacity, so it
# keeps the eight-lane block's earlier limit.
ROUTE_OVERFLOW_LIMIT := 24

# Read by every constraint file through the environment
CLK_PERIOD_NS   := 7.407
export CLK_PERIOD_NS

# Checks of the grade's early macros and read registers, which make
# signoff runs beside the common ones
LEVEL_CHECKS    := check-clock-faults macro-paths macro-paths-faults
