# ------------------------------------------------------------------
# abstract.tcl    Parasitics and LEF abstract of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set results $::env(RESULTS)
set views   $::env(VIEWS)

read_block_lef
read_db $results/final.odb

# ==================================================================
# Parasitics
# ==================================================================
# The block is timed and signed off on the kit's pattern rules, one
# corner, with the technology LEF's via resistances (the platform's
# set_layer_rc would give 2 ohm vias for 20), so the timing models read
# that SPEF. The kit's three corner files give about 2.5 times its
# capacitance, and their SPEFs are handed over beside it.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
use_lef_cut_resistances
extract_parasitics -ext_model_file $rcx_rules/IHP_rcx_patterns.rules
write_spef $views/$design.spef
foreach rc_corner {min nom max} {
  extract_parasitics -ext_model_file $rcx_rules/ihp-sg13g2.$rc_corner.magic.rules
  write_spef $views/${design}_$rc_corner.spef
}

# ==================================================================
# Abstract
# ==================================================================
# Every layer that the block draws on is blocked over the whole die.
# The supply pins are the TopMetal1 taps that the grid stage made.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
