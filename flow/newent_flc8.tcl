# ------------------------------------------------------------------
# newent_flc8.tcl    Layout settings of the eight-lane block
# ------------------------------------------------------------------

set lanes             8
# 425 rows: the die of 2443.68 x 1629.18 um, 52.1% at the start for
# revision G's 23 group ends (release 1.5: 415 rows, 2387.04 x 1591.38)
set core_rows         425


# ==================================================================
# Floorplan
# ==================================================================
# Four stacked pairs left channels of about 225 um, whose mouths
# overflowed by 3,993 tracks at global route; lanes 6 and 7 stand
# apart, and the column keeps channels of about 350 um.
set apart_pairs       1
set apart_gap         260.0

# ==================================================================
# Placement
# ==================================================================
# The street between the pair apart and the column carries the wires
# between the north of the core and the selects, on the vertical layers.
# With Metal2 at 0.45 it overflowed by 25 to 280 tracks at global route
# as small changes ahead of it moved; at 0.3 by 7.
set route_adjustments {Metal2 0.3 Metal3 0.35 Metal4 0.05 Metal5 0.05}
