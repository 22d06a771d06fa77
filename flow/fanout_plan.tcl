# ------------------------------------------------------------------
# fanout_plan.tcl    Tie cells and scan enable tree by place
# ------------------------------------------------------------------
# Sourced by place.tcl after each stitch.

# ==================================================================
# Helpers
# ==================================================================
# Points are {iterm x y}. They are cut across the longer side until a
# group holds at most count points and spans at most span; each cut
# leaves a whole number of full groups on one side, so that nearly
# every group is full.
proc place_groups {points count span} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span * $::dbu} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set total  [llength $sorted]
  set half   [expr {$count * (($total + $count - 1) / $count / 2)}]
  if {$half == 0 || $half >= $total} {
    set half [expr {$total / 2}]
  }
  return [concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [place_groups [lrange $sorted $half end] $count $span]]
}

# A macro's pins lie up to 800 um apart, so they are placed by their
# own shapes.
proc iterm_point {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

# Loads of a net through its buffers and inverters, each with the level
# it sees (1 for the net's own level, 0 for the inverse). The buffers
# and inverters passed are added to the list named by cells.
proc net_loads {net level cells_name} {
  upvar 1 $cells_name cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set buffer   [is_buffer $inst]
    set inverter [is_inverter $inst]
    if {$buffer || $inverter} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [concat $loads [net_loads [$output getNet] [expr {$inverter ? 1 - $level : $level}] cells]]
        }
      }
    } else {
      lappend loads [list $iterm $level]
    }
  }
  return $loads
}

proc take_out {insts} {
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ==================================================================
# Constant nets
# ==================================================================
# Every constant load outside the lockup latches, which keep their own
# tie cells, the spares and the revision cells is regrouped by place, at most tie_group_max a group, and
# each group gets a tie cell at its centre. Repair then finds no tie
# net over the fanout limit to buffer. Macro pins get smaller groups:
# eight along a bank's edge missed the SRAMs' slew limit at the fast
# corner.
proc plan_ties {} {
  set old   {}
  set level_points(0) {}
  set level_points(1) {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $::tie_high_cell $::tie_low_cell] || [string match scan_lockup_* [$inst getName]]
        || [string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} {
      continue
    }
    lappend old $inst
    unset_dont_touch [get_cells [$inst getName]]
    set output [$inst findITerm [expr {$master eq $::tie_high_cell ? $::tie_high_port : $::tie_low_port}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    unset_dont_touch [get_nets [[$output getNet] getName]]
    set cells {}
    foreach load [net_loads [$output getNet] [expr {$master eq $::tie_high_cell}] cells] {
      lassign $load iterm level
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
      lappend level_points($level) [list {*}[iterm_point $iterm] $kind]
    }
    set old [concat $old $cells]
  }
  take_out $old

  set made 0
  foreach level {1 0} master [list $::tie_high_cell $::tie_low_cell] port [list $::tie_high_port $::tie_low_port] {
    set prefix [expr {$level ? "tie_high" : "tie_low"}]
    set groups {}
    foreach {kind count span} [list cell $::tie_group_max $::tie_group_span macro $::tie_macro_max $::tie_macro_span] {
      set points [lsearch -all -inline -index 3 $level_points($level) $kind]
      set groups [concat $groups [place_groups $points $count $span]]
    }
    foreach group $groups {
      lassign [group_centre $group] x y
      set tie [new_cell $master ${prefix}_$made $x $y]
      set net [odb::dbNet_create $::block ${prefix}_net_$made]
      [$tie findITerm $port] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      set_dont_touch [get_cells ${prefix}_$made]
      set_dont_touch [get_nets ${prefix}_net_$made]
      incr made
    }
  }
  puts "Ties: [llength $level_points(1)] loads high and [llength $level_points(0)] low,\
    $made tie cells, [llength $old] cells taken out"
}

# ==================================================================
# Scan enable
# ==================================================================
# The scan enable reaches every SCE pin through a tree planned by place:
# the pins are grouped, at most scan_enable_fanout a group within
# scan_enable_span, a buffer drives each group from its centre, and the
# buffers are grouped again by count alone until the port's net holds
# no more than that. Cells are sized by the span they drive. The
# buffers are kept from repair, which took out a fifth of them and left
# nets over the fanout limit; their nets stay open to hold repair.
proc scan_enable_cell {group} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  foreach {limit master} $::scan_enable_cells {
    if {$span <= $limit} {
      return $master
    }
  }
  return [lindex $::scan_enable_cells end]
}

proc plan_scan_enable {} {
  set port_net [$::block findNet $::scan_enable_net]
  foreach inst [$::block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]]} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  set cells {}
  set points {}
  foreach load [net_loads $port_net 1 cells] {
    lassign $load iterm level
    if {$level != 1} {
      error "scan enable reaches [[$iterm getInst] getName] inverted"
    }
    lappend points [iterm_point $iterm]
  }
  take_out $cells
  set sinks [llength $points]

  set level 0
  set made  0
  set made_names {}
  while {[llength $points] > $::scan_enable_fanout} {
    set next {}
    set index 0
    set span [expr {$level == 0 ? $::scan_enable_span : 1e9}]
    foreach group [place_groups $points $::scan_enable_fanout $span] {
      lassign [group_centre $group] x y
      set name scan_enable_${level}_$index
      set buffer [new_cell [scan_enable_cell $group] ${name}_buffer $x $y]
      set net [odb::dbNet_create $::block $name]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      lappend made_names ${name}_buffer
      incr index
      incr made
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $port_net
  }
  set_dont_touch [get_cells $made_names]
  puts "Scan enable: $sinks pins, $made buffers in $level levels, [llength $cells] cells taken out"
}
