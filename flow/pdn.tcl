# ------------------------------------------------------------------
# pdn.tcl    Power grid and supply taps of newent_flc
# ------------------------------------------------------------------

set from_stage floorplan
source [file join [file dirname [info script]] design.tcl]

# ==================================================================
# Supply nets
# ==================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================
# pdngen leaves the rails around each Metal5 strap of their own net
# unconnected when they climb straight to TopMetal1 (PDN-0179), so
# narrow Metal4 straps under the TopMetal1 straps carry them up.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $tm1_pitch -offset $m4_offset
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ==================================================================
# SRAM grid
# ==================================================================
# The macros bring their supplies up on Metal4, so Metal5 straps
# cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_pin_halo $macro_halo $macro_pin_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ==================================================================
# Supply taps
# ==================================================================
# The block's only supply pins are short TopMetal1 pieces at the ends
# of three straps a rail, under the chip's rings on the north and
# south edges.
set block     [ord::get_db_block]
set die       [$block getDieArea]
set tm1       [[[ord::get_db] getTech] findLayer TopMetal1]
set depth     [ord::microns_to_dbu $tap_depth]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} {
        continue
      }
      if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $straps] < $taps_per_edge} {
    error "$net_name has [llength $straps] straps from edge to edge, $taps_per_edge needed"
  }

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set used {}
  for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
    set aim [expr {[$die xMin] + [$die dx] * (2 * $tap + 1) / (2 * $taps_per_edge)}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $aim)}]
      if {[lsearch -exact $used $strap] < 0 && ($best eq {} || $distance < $best_distance)} {
        set best $strap
        set best_distance $distance
      }
    }
    lappend used $best
    lassign $best x_min x_max
    foreach {y_min y_max} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $tm1 $x_min $y_min $x_max $y_max
    }
    puts [format "Tap %s at x %.2f um, north and south" $net_name [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]]
  }
}

save_stage pdn
