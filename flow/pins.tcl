# ------------------------------------------------------------------
# pins.tcl    Port placement on the edges of newent_flc
# ------------------------------------------------------------------

# Sourced by floorplan.tcl, which sets the core and the lane gap.

set core_top   [expr {$core_bottom + $core_height}]
set core_right [expr {$core_left + $core_width}]
set middle     [expr {$core_bottom + $core_height / 2.0}]

# ==================================================================
# Released pins
# ==================================================================
# A block that replaces a released one keeps its pins: each signal pin
# of flow/pins/LEVEL.txt gets its shape there, and the placer's choice
# below is left out. Placed again from the regions, revision B's pins
# moved by up to 40 um from release 1.3's.
set pin_table [file join [file dirname [info script]] pins $level.txt]
if {[file exists $pin_table]} {
  set dbu    [$block getDbUnitsPerMicron]
  set placed 0
  set lines  {}
  set handle [open $pin_table]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lappend lines $line
  }
  close $handle

  # An outline wider than the released one keeps each east pin at its
  # height on the new east edge. The tables hold no north pin.
  set released_right 0.0
  foreach line $lines {
    set released_right [expr {max($released_right, [lindex $line 4])}]
  }
  set east_shift [expr {$die_width - $released_right}]
  if {$east_shift < 0.0} {
    error "pins: the die of $die_width um is narrower than the released $released_right um"
  }

  foreach line $lines {
    lassign $line name layer_name x0 y0 x1 y1
    if {$x1 == $released_right} {
      set x0 [expr {$x0 + $east_shift}]
      set x1 [expr {$x1 + $east_shift}]
    }
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pins: $name on $layer_name in $pin_table is not in the design"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact {POWER GROUND} [[$bterm getNet] getSigType]] < 0 && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no place in $pin_table"
    }
  }
  puts "Pins: $placed placed from $pin_table"
  return
}

# ==================================================================
# Clock at the south-west corner
# ==================================================================
place_pin -pin_name clk -layer $pin_ver_layer \
  -location [list [expr {$core_left + $clk_offset}] 0] -force_to_die_boundary

# ==================================================================
# Streams west and east, test and reset south
# ==================================================================
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region [format "left:%.2f-%.2f" \
  [expr {$middle - $input_span / 2.0}] [expr {$middle + $input_span / 2.0}]]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region [format "right:%.2f-%.2f" \
  [expr {$core_bottom + $select_low}] [expr {$core_bottom + $select_high}]]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region [format "bottom:%.2f-%.2f" \
  [expr {$core_left + $clk_offset + 20.0}] [expr {$core_left + $core_width / 2.0}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
