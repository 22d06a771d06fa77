# ------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block, one corner
# ------------------------------------------------------------------
# Each corner's Liberty is written in a session of its own: with more
# than one corner loaded, the fast view took the slow clock-to-output
# and would hide hold misses at the chip level.

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS)
set views   $::env(VIEWS)
set corner  $::env(VIEW_CORNER)
set_thread_count $threads

# ==================================================================
# Corner libraries
# ==================================================================
set corner_libs {
  slow  {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ   {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast  {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $results/final.odb

# ==================================================================
# Constraints and parasitics
# ==================================================================
# The views' constraints leave out the board's driving cell, which the
# timing model would otherwise count into every arc.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ==================================================================
# Views
# ==================================================================
write_timing_model -library_name newent_flc_$corner $views/newent_flc_$corner.lib
if {$corner eq "typ"} {
  write_spef $views/newent_flc.spef
  write_abstract_lef -bloat_occupied_layers $views/newent_flc.lef
  write_sdc $views/newent_flc_func.sdc
}
