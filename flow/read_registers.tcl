# ------------------------------------------------------------------
# read_registers.tcl    Read registers in front of their macro pins
# ------------------------------------------------------------------
# Sourced by place.tcl. Each DOUT bit of a macro clocked early
# (early_macros) drives one flop; the flop is put in the first rows past
# the macro's halo, its D pin in line with the bit's pin, and locked
# there. Clock to DOUT of the 512-word macros leaves the speed grade no
# time for wire, and the placer left these flops up to 77 um from their
# pins. The banks' read flops stay with the placer: held at their pins,
# the wire moved behind them, and lane 5's compare stage missed by 0.8
# ns at global route.

proc place_read_registers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site       [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  array unset row_orient
  foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
  }
  set halo  [expr {round($::macro_pin_halo * $dbu)}]
  set held  {}
  set reach 0.0
  set ::read_registers_skipped 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::early_macros [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    # Flops in line with their pins, west to east, each row filled as
    # far as the last flop placed in it
    set bits {}
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        incr ::read_registers_skipped
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend bits [list $x $y [lindex $loads 0]]
    }
    array unset row_end
    foreach bit [lsort -integer -index 0 $bits] {
      lassign $bit x y load
      set flop [$load getInst]
      set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
      # Row edge just past the halo, on the core's row grid
      if {$below} {
        set edge [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height) * $row_height}]
      } else {
        set edge [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
      }
      $flop setLocation 0 0
      lassign [$load getAvgXY] found pin_x pin_y
      set width [[$flop getMaster] getWidth]
      set left  [expr {[$core xMin] + round(double($x - $pin_x - [$core xMin]) / $site_width) * $site_width}]
      set row 0
      while {[info exists row_end($row)] && $row_end($row) > $left} {
        incr row
      }
      set row_end($row) [expr {$left + $width}]
      set bottom [expr {$below ? $edge - ($row + 1) * $row_height : $edge + $row * $row_height}]
      if {![info exists row_orient($bottom)]} {
        incr ::read_registers_skipped
        continue
      }
      $flop setOrient $row_orient($bottom)
      $flop setLocation $left $bottom
      $flop setPlacementStatus LOCKED
      lappend held $flop
    }
  }
  # The flops are locked, so that legalization moves the others
  detailed_placement
  # Distance of each bit from its pin, once legal
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::early_macros [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x0 y0
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          lassign [$other getAvgXY] found x1 y1
          set reach [expr {max($reach, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
        }
      }
    }
  }
  puts [format "Read registers: %d flops held in front of their macro pins, %d DOUT bits not one flop's,\
    farthest %.1f um" [llength $held] $::read_registers_skipped $reach]
}
