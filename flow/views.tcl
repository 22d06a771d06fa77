# ------------------------------------------------------------------
# views.tcl    Timing model of the routed block, one mode and corner
# ------------------------------------------------------------------
# Each model is written in a session of its own: with more than one
# corner loaded, the fast view took the slow clock-to-output and would
# hide hold misses at the chip level.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS)
set views   $::env(VIEWS)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)

# ==================================================================
# Design
# ==================================================================
read_block_lef
read_corner_liberty $corner
read_db $results/final.odb

# ==================================================================
# Constraints and parasitics
# ==================================================================
# The model's constraints leave out the board's driving cell, which the
# timing model would otherwise count into every arc.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# ==================================================================
# Model
# ==================================================================
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views/${design}_${mode}_$corner.lib
