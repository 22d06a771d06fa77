# ------------------------------------------------------------------
# rcx.tcl    Extraction of a routed DEF as sign-off extracts
# ------------------------------------------------------------------
# Runs in OpenROAD. The router's own extraction gave about 12% less
# capacitance than OpenRCX, which sign-off extracts with, and hid a
# setup miss of sign-off (runs/11), so the ECO stage and the final
# timing read this SPEF.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(RCX_DEF)

use_lef_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
foreach corner {slow fast} {
  scale_spef $::env(RCX_SPEF) [file rootname $::env(RCX_SPEF)]_$corner.spef $corner
}
