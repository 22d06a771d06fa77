# ------------------------------------------------------------------
# spares.tcl    Spare clusters and revision cells after placement
# ------------------------------------------------------------------
# Sourced by place.tcl once global placement and the read registers
# are done, ahead of the tree and every repair.

# ==================================================================
# Cluster
# ==================================================================
# Two rows, west to east, of {kind master tie}; a tie entry names the
# cluster's tie cell that its inputs sit on. Each tie takes at most 8
# inputs: nand2 and nor2 on the first, inverters, a21oi and o21ai on the
# second, mux2, xor2 and buffer on the third, the flop on the fourth.
set spare_cluster {
  {
    {tielo sg13g2_tielo 0} {nand2 sg13g2_nand2_1 0} {nand2 sg13g2_nand2_1 0}
    {nor2 sg13g2_nor2_1 0} {nor2 sg13g2_nor2_1 0} {tielo sg13g2_tielo 1}
    {inv sg13g2_inv_2 1} {inv sg13g2_inv_2 1} {a21oi sg13g2_a21oi_1 1}
    {o21ai sg13g2_o21ai_1 1} {tielo sg13g2_tielo 2} {mux2 sg13g2_mux2_1 2}
  }
  {
    {xor2 sg13g2_xor2_1 2} {buf sg13g2_buf_4 2} {tielo sg13g2_tielo 3}
    {sdfrbpq sg13g2_sdfrbpq_1 3}
  }
}

set spare_plan_script [file join [file dirname [file normalize [info script]]] spare_plan.py]

proc spare_width {entries} {
  set width 0
  foreach entry $entries {
    incr width [[[ord::get_db] findMaster [lindex $entry 1]] getWidth]
  }
  return $width
}

proc spare_cell {master name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ==================================================================
# Sites
# ==================================================================
proc place_spares {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  array unset row_orient
  set plan_file $::results/spare_plan.txt
  set out [open $plan_file w]
  puts $out "core [box_list $core]"
  puts $out "pitch [expr {round($::spare_pitch * $dbu)}]"
  puts $out "reach [expr {round($::spare_reach * $dbu)}]"
  puts $out "search [expr {round($::spare_search * $dbu)}]"
  puts $out "pull [expr {round($::spare_pull * $dbu)}]"
  puts $out "site [$site getWidth]"
  puts $out "cluster [lmap entries $::spare_cluster {spare_width $entries}]"
  set dy [expr {[$site getHeight] / 2}]
  foreach entries $::spare_cluster {
    set dx 0
    foreach entry $entries {
      set width [[[ord::get_db] findMaster [lindex $entry 1]] getWidth]
      if {[lindex $entry 0] ne "tielo"} {
        puts $out "kind [lindex $entry 0] [expr {$dx + $width / 2}] $dy"
      }
      incr dx $width
    }
    incr dy [$site getHeight]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_orient([$box yMin]) [$row getOrient]
    puts $out "row [$box yMin] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]"
  }

  # Macros with their halos and hard blockages, which hold no cells and
  # need no reach, then the cells already held in place and the bank
  # column's west edge. The egress corridor's soft blockage is open to
  # spares.
  set halo [expr {round($::macro_halo * $dbu)}]
  set column {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $out "keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}]\
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
      if {[$box xMax] >= [$core xMax] - round($::macro_spacing * $dbu)} {
        lappend column [box_list $box]
      }
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      puts $out "obstacle [box_list $box]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      puts $out "keepout [box_list [$blockage getBBox]]"
    }
  }
  # The strip along the column's west edge holds the channel mouths and
  # the banks' west ends, where the routes into the channels crowd.
  set mouth [expr {round($::spare_mouth * $dbu)}]
  if {[llength $column] > 0} {
    set west   [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $column {lindex $box 1}]]
    set top    [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
    puts $out "obstacle [expr {$west - $mouth}] $bottom [expr {$west + $mouth}] $top"
  }

  # The revision row stands beside the capture flops of IDCODE's version
  # field.
  set revision {}
  foreach inst [$block getInsts] {
    if {[string match *u_revision* [$inst getName]] && [[$inst getMaster] getName] in [list $::tie_high_cell $::tie_low_cell]} {
      regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit
      lappend revision [list $bit $inst]
    }
  }
  set captures {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tap\.dr_q\\?\[(28|29|30|31)\\?\]} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend captures $inst
    }
  }
  if {[llength $revision] != 4 || [llength $captures] != 4} {
    error "spares: [llength $revision] revision cells and [llength $captures] capture flops, not 4 and 4"
  }
  set revision [lsort -integer -index 0 $revision]
  set sum_x 0
  set sum_y 0
  foreach inst $captures {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set revision_width [expr {8 * [[[ord::get_db] findMaster $::tie_low_cell] getWidth]}]
  puts $out "revision [expr {$sum_x / 4}] [expr {$sum_y / 4}] $revision_width"
  close $out

  set plan_out $::results/spare_sites.txt
  puts [exec python3 $::spare_plan_script $plan_file $plan_out]

  # ================================================================
  # Cells, ties and nets
  # ================================================================
  set handle [open $plan_out]
  set clusters 0
  set dont_touch_cells {}
  set dont_touch_nets {}
  while {[gets $handle line] >= 0} {
    set words [split $line]
    if {[lindex $words 0] eq "revision"} {
      lassign $words - x y
      foreach entry $revision {
        lassign $entry bit inst
        set master [[$inst getMaster] getName]
        set other  [expr {$master eq $::tie_high_cell ? $::tie_low_cell : $::tie_high_cell}]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        spare_cell $other spare_revision_$bit $x $y $row_orient($y)
        incr x [[[ord::get_db] findMaster $other] getWidth]
        lappend dont_touch_cells [$inst getName] spare_revision_$bit
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dont_touch_nets [[$iterm getNet] getName]
          }
        }
      }
      continue
    }
    lassign $words - column row x y
    set prefix spare_${column}_$row
    array unset count
    array unset tie_net
    foreach entries $::spare_cluster {
      set cell_x $x
      foreach entry $entries {
        lassign $entry kind master tie
        set index [expr {[info exists count($kind)] ? $count($kind) : 0}]
        set count($kind) [expr {$index + 1}]
        set inst [spare_cell $master ${prefix}_${kind}_$index $cell_x $y $row_orient($y)]
        incr cell_x [[$inst getMaster] getWidth]
        if {$kind eq "tielo"} {
          set tie_net($index) [odb::dbNet_create $block ${prefix}_tie_$index]
          [$inst findITerm $::tie_low_port] connect $tie_net($index)
          lappend dont_touch_nets ${prefix}_tie_$index
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net($tie)
            }
          }
        }
        # A dont_touch flop stops the tree builder, so the flops are
        # left free and kept out of the tree and scan by name.
        if {$kind ne "sdfrbpq"} {
          lappend dont_touch_cells ${prefix}_${kind}_$index
        }
      }
      incr y [$site getHeight]
    }
    incr clusters
  }
  close $handle
  set_dont_touch [get_cells $dont_touch_cells]
  set_dont_touch [get_nets $dont_touch_nets]
  puts "Spares: $clusters clusters of [llength [concat {*}$::spare_cluster]] cells, revision cells in a row of 8"
}
