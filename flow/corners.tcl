# ------------------------------------------------------------------
# corners.tcl    Cell and SRAM libraries of each timing corner
# ------------------------------------------------------------------

# The kit's SRAM views stop at -55 C where the cells stop at -40 C, so
# the fast corner pairs the two nearest views.
set corner_libs {
  slow  {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ   {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast  {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_liberty {corner} {
  lassign [dict get $::corner_libs $corner] cells sram
  read_liberty $::cell_lib_dir/$cells.lib
  foreach master $::sram_masters {
    read_liberty $::kit/sg13g2_sram/lib/${master}_$sram.lib
  }
}

proc read_block_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::kit/sg13g2_sram/lef/$master.lef
  }
}
