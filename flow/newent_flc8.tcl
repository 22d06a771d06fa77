# ------------------------------------------------------------------
# newent_flc8.tcl    Layout settings of the eight-lane block
# ------------------------------------------------------------------

set lanes             8


# ==================================================================
# Floorplan
# ==================================================================
# Four stacked pairs left channels of about 225 um, whose mouths
# overflowed by 3,993 tracks at global route; lanes 6 and 7 stand
# apart, and the column keeps channels of about 350 um.
set apart_pairs       1
set apart_gap         260.0
