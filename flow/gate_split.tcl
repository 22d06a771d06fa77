# ------------------------------------------------------------------
# gate_split.tcl    Clock gates copied for each group of their flops
# ------------------------------------------------------------------
# Sourced by place.tcl after timing repair, before the last stitch.

# ==================================================================
# Groups
# ==================================================================
# A bank's flops follow the data and can spread over a millimetre, so
# one gate's tree came 1.3 ns late against 0.8 ns for its quadrant's.
# The flops are split at the quadrant lines and then grouped by place
# (place_groups in fanout_plan.tcl) to at most gate_group_max flops
# within gate_span, and each group gets a copy of the gate at its
# middle. Lockup latches of the first stitch stay on the gate, since
# the second stitch replaces them.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split_core   [$block getCoreArea]
set split_mid_x  [expr {([$split_core xMin] + [$split_core xMax]) / 2}]
set split_mid_y  [expr {([$split_core yMin] + [$split_core yMax]) / 2}]
set split_gates  0
set split_copies 0

foreach gate [$block getInsts] {
  if {![string match $gate_pattern [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_quadrant [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal] || [string match scan_lockup_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [cell_centre [$iterm getInst]] sink_x sink_y
    set sink_quadrant [expr {$sink_y < $split_mid_y ? "s" : "n"}][expr {$sink_x < $split_mid_x ? "w" : "e"}]
    dict lappend by_quadrant $sink_quadrant [list $iterm $sink_x $sink_y]
  }
  set groups {}
  dict for {sink_quadrant sink_points} $by_quadrant {
    set groups [concat $groups [place_groups $sink_points $gate_group_max $gate_span]]
  }
  if {[llength $groups] < 2} {
    continue
  }

  # The largest group keeps the gate; the rest get copies.
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set copy_index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink_point $group {
      incr sum_x [lindex $sink_point 1]
      incr sum_y [lindex $sink_point 2]
    }
    set at_x [expr {$sum_x / [llength $group]}]
    set at_y [expr {$sum_y / [llength $group]}]
    if {$copy_index == 0} {
      $gate setLocation $at_x $at_y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy_index]
      foreach gate_pin {CLK GATE SCE} {
        [$copy findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated getName]_copy$copy_index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink_point $group {
        set iterm [lindex $sink_point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $at_x $at_y
      $copy setPlacementStatus PLACED
      incr split_copies
    }
    incr copy_index
  }
  incr split_gates
}
puts "Clock gates: $split_gates gates split into groups, $split_copies copies placed"
detailed_placement

# ==================================================================
# Copies without flops
# ==================================================================
# Every copy must drive a register; run 12 kept one whose group was a
# lockup latch of the first stitch, which the second stitch replaced.
proc check_gate_copies {} {
  set empty {}
  foreach gate [$::block getInsts] {
    if {![string match $::gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    set flops 0
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && ![string match scan_lockup_* [[$iterm getInst] getName]]} {
          incr flops
        }
      }
    }
    if {$flops == 0} {
      lappend empty [$gate getName]
    }
  }
  if {[llength $empty] > 0} {
    error "clock gates that drive no register: [join $empty {, }]"
  }
  puts "Clock gates: every gate drives a register"
}
