# ------------------------------------------------------------------
# newent_flc8.mk    Make settings of the eight-lane block
# ------------------------------------------------------------------

LANES           := 8
BLOCK_DIR       := build/newent_flc8
DESIGN_JSON     := designs/newent_flc8.json
RTL_DEFINES     := NEWENT_FLC8
LAYOUT_IMAGE    := doc/newent_flc8_layout.png
PLACEMENT_IMAGE := doc/newent_flc8_placement.png

# Global route of revision C's eight-lane placement leaves 216 tracks
# over capacity in the passage between the apart pair and the back-to-
# back banks of lanes 3 and 4, which detailed routing cleared with no
# violation (runs/19); release 1.5's left 6 in all.
ROUTE_OVERFLOW_LIMIT := 240
