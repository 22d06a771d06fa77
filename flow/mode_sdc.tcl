# ------------------------------------------------------------------
# mode_sdc.tcl    Constraints of one mode on the routed block
# ------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the
# constraint files find on the routed clock tree. The file written here
# names the reference register instead, so it needs no helper script.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS)
set mode    $::env(VIEW_MODE)

read_block_lef
read_corner_liberty slow
read_db $results/final.odb
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

set clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
