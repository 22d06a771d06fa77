# ------------------------------------------------------------------
# abstract.tcl    Parasitics and LEF abstract of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS)
set views   $::env(VIEWS)

read_block_lef
read_db $results/final.odb

# ==================================================================
# Parasitics
# ==================================================================
# The platform gives one set of extraction rules, so one SPEF serves
# every corner.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/newent_flc.spef

# ==================================================================
# Abstract
# ==================================================================
# Every layer that the block draws on is blocked over the whole die.
# The supply pins are the TopMetal1 taps that the grid stage made.
write_abstract_lef -bloat_occupied_layers $views/newent_flc.lef
