# ------------------------------------------------------------------
# newent_flc8.mk    Make settings of the eight-lane block
# ------------------------------------------------------------------

LANES           := 8
BLOCK_DIR       := build/newent_flc8
DESIGN_JSON     := designs/newent_flc8.json
RTL_DEFINES     := NEWENT_FLC8
LAYOUT_IMAGE    := doc/newent_flc8_layout.png
PLACEMENT_IMAGE := doc/newent_flc8_placement.png

# Global route of the eight-lane placement leaves about 17 single tracks
# over capacity along the label rows' pin edge and the banks' west ends,
# which detailed routing is left to clear (runs/15).
ROUTE_OVERFLOW_LIMIT := 24
