# ------------------------------------------------------------------
# image.tcl    Picture of a placed newent_flc
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Display controls need the GUI, so the grid, which would hide the
# cells, is taken out of this session's copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$die_width / $::env(IMAGE_WIDTH)}] $::env(IMAGE)
