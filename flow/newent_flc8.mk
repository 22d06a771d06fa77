# ------------------------------------------------------------------
# newent_flc8.mk    Make settings of the eight-lane block
# ------------------------------------------------------------------

LANES           := 8
BLOCK_DIR       := build/newent_flc8
DESIGN_JSON     := designs/newent_flc8.json
RTL_DEFINES     := NEWENT_FLC8
LAYOUT_IMAGE    := doc/newent_flc8_layout.png
PLACEMENT_IMAGE := doc/newent_flc8_placement.png

# Global route of the eight-lane placement leaves tracks over capacity in
# the passage between the apart pair and the back-to-back banks of lanes
# 3 and 4: 216 in revision C (runs/19), and from 33 to 904 on trials of
# revision D as the netlist changed, each cleared by detailed routing
# with no violation (runs/20).
ROUTE_OVERFLOW_LIMIT := 1000
