# ------------------------------------------------------------------
# clock_balance.tcl    Quadrant trees levelled by their arrival windows
# ------------------------------------------------------------------

# ==================================================================
# Helpers
# ==================================================================
# Outputs that pass the clock on: every output of a buffer, gate or
# multiplexer, and none of a register, latch or macro
proc clock_outputs {inst} {
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [lsearch -exact {Q Q_N} [[$iterm getMTerm] getName]] < 0} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc is_buffer {inst} {
  return [expr {[lsearch -exact $::plain_buffers [[$inst getMaster] getName]] >= 0}]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Nets below a net, through every cell that passes the clock
proc nets_below {net} {
  set nets [list $net]
  foreach iterm [input_pins $net] {
    foreach output [clock_outputs [$iterm getInst]] {
      set nets [concat $nets [nets_below [$output getNet]]]
    }
  }
  return $nets
}

# Clock pins of registers, latches and macros below a net
proc sinks_below {net} {
  set sinks {}
  foreach iterm [input_pins $net] {
    set outputs [clock_outputs [$iterm getInst]]
    if {[llength $outputs] == 0} {
      lappend sinks $iterm
    }
    foreach output $outputs {
      set sinks [concat $sinks [sinks_below [$output getNet]]]
    }
  }
  return $sinks
}

# The nets of a quadrant's tree buffers, from the tree's root, with
# gated nets left out
proc tree_walk {net} {
  set nets [list $net]
  foreach iterm [input_pins $net] {
    if {[is_buffer [$iterm getInst]]} {
      set nets [concat $nets [tree_walk [[[$iterm getInst] findITerm X] getNet]]]
    }
  }
  return $nets
}

# A buffer left without a load is taken out, and its driver too if
# that is then left without one.
proc take_out_idle {net} {
  while {[llength [input_pins $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
  }
}

# Windows take each sink's arrival between its estimate on placement,
# which misses the way round macros, and on global routes, which
# overstates it: on run 14's layout the routed arrivals were nearest
# halfway. The delay of each link is timed on placement, which prices
# a short net alike and is quicker.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc time_sinks {} {
  array unset ::sink_arrival
  set sinks [concat {*}[lmap quadrant $::balanced {sinks_below $::quadrant_root($quadrant)}]]
  estimate_parasitics -placement
  foreach iterm $sinks {
    set ::sink_arrival($iterm) [pin_arrival $iterm]
  }
  global_route -critical_nets_percentage 0 -allow_congestion
  estimate_parasitics -global_routing
  foreach iterm $sinks {
    set placed $::sink_arrival($iterm)
    set ::sink_arrival($iterm) [expr {$placed + $::balance_route_weight * ([pin_arrival $iterm] - $placed)}]
  }
  estimate_parasitics -placement
}

set balanced {}
foreach quadrant $quadrants {
  set name [lsearch -inline -glob $tree_nets clock_${quadrant}_*]
  if {$name ne {} && [$block findInst clock_${quadrant}_0_buffer] ne "NULL"} {
    lappend balanced $quadrant
    set quadrant_root($quadrant) [$block findNet $name]
  }
}

# ==================================================================
# Nets across macros
# ==================================================================
# Clock nets route on Metal2 to Metal5, and only Metal5, which runs
# across, passes over a macro, so a net between pins above and below a
# bank, both within its width, goes round the bank's end. The tree
# builder prices such a net by its straight length: one on run 14's
# placement came out of routing at three times its estimated load and
# made its sinks 0.3 ns late. A load on such a net moves to another net
# on its own side that has room for it: a tree buffer's load to the net
# of another tree buffer of its quadrant, and a register behind a gate
# to the net of another copy of the same gate, which shares the gate's
# enables.
# The new net may reach the load later by at most half the detour's
# wire delay, and never by more than balance_window.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Length in um that a net between two points goes round a macro
proc detour {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length 0.0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$bottom > min($y0, $y1) && $top < max($y0, $y1) && min($x0, $x1) > $left && max($x0, $x1) < $right} {
      set around [expr {2.0 * min(max($x0, $x1) - $left, $right - min($x0, $x1)) / $::dbu}]
      set length [expr {max($length, $around)}]
    }
  }
  return $length
}

# The net among others that reaches a load soonest after here, within
# the lateness allowed, or {}
proc nearest_net {load here others allowed} {
  set best {}
  foreach other $others {
    if {[llength [input_pins $other]] >= $::clock_fanout} {
      continue
    }
    set source [driver_of $other]
    set reach  [distance [pin_point $source] [pin_point $load]]
    set limit  $::balance_reach
    # A gate drives its own flops only within the span of a copy's group:
    # a flop hung on a gate 259 um away came out of routing at 239 ps of
    # clock slew at the typical corner, where sign-off allows 150.
    if {[string match $::gate_pattern [[[$source getInst] getMaster] getName]]} {
      set limit [expr {min($limit, $::gate_span)}]
    }
    if {$reach > $limit || [detour [pin_point $source] [pin_point $load]] > 0} {
      continue
    }
    set shift [expr {[pin_arrival $source] - $here + $::balance_wire_delay * $reach}]
    set score [expr {$shift > 0 ? 2 * $shift : -$shift}]
    if {$shift <= $allowed && ($best eq {} || $score < $best_score)} {
      set best       [list $other $shift]
      set best_score $score
    }
  }
  return $best
}

set moved_loads 0
set kept_loads  0
set emptied     {}
proc move_load {load net others} {
  set driver  [driver_of $net]
  set allowed [expr {min($::balance_window, 0.5 * $::balance_wire_delay * [detour [pin_point $driver] [pin_point $load]])}]
  set choice  [nearest_net $load [pin_arrival $driver] $others $allowed]
  if {$choice eq {}} {
    puts "Clock balance: [pin_name $load] stays on [$net getName] across a macro"
    incr ::kept_loads
    return 0
  }
  lassign $choice other shift
  $load disconnect
  $load connect $other
  incr ::moved_loads
  if {[llength [input_pins $net]] == 0} {
    lappend ::emptied [$net getName]
  }
  puts [format "Clock balance: %s moved from %s to %s across a macro, %+.3f ns" [pin_name $load] \
    [$net getName] [$other getName] $shift]
  return 1
}

# A register that no other copy of its gate reaches without a detour
# gets a copy of its own beside it, clocked from the nearest tree net
# of its quadrant. A copy whose two flops stood 185 um apart on both
# sides of two banks gave the far one 462 ps of clock slew at the
# typical corner in sign-off (run 17), where 150 is allowed.
set split_copies 0
proc split_copy {gate load} {
  set quadrant [quadrant_of [$load getInst]]
  if {[lsearch -exact $::balanced $quadrant] < 0} {
    return
  }
  set original [regsub {_copy[0-9]+$} [$gate getName] {}]
  set index 1
  while {[$::block findInst ${original}_copy$index] ne "NULL"} {
    incr index
  }
  set net  [$load getNet]
  set copy [odb::dbInst_create $::block [$gate getMaster] ${original}_copy$index]
  foreach gate_pin {GATE SCE} {
    [$copy findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
  }
  set copy_net [odb::dbNet_create $::block [$net getName]_split$index]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  lassign [pin_point $load] x y
  lassign [free_point $x $y] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  $load disconnect
  $load connect $copy_net
  estimate_parasitics -placement
  set here   [pin_arrival [$gate findITerm CLK]]
  set choice [nearest_net [$copy findITerm CLK] $here [tree_walk $::quadrant_root($quadrant)] $::balance_window]
  # With no tree net near in the window, the nearest on the flop's side
  # with room is taken, whatever its arrival, and the trims after routing
  # level it. Left on the gate, a flop of lane 0 came 0.57 ns early with
  # its neighbour across bank 1; on the gate's own clock net, round the
  # bank, one of lane 5 came 0.55 ns late (the grade's routed trials).
  if {$choice eq {}} {
    set choice [nearest_net [$copy findITerm CLK] $here [tree_walk $::quadrant_root($quadrant)] 1e9]
  }
  if {$choice eq {}} {
    $load disconnect
    $load connect $net
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    puts "Clock balance: [pin_name $load] finds no tree net for a copy of its own"
    return
  }
  lassign $choice other shift
  [$copy findITerm CLK] connect $other
  incr ::split_copies
  puts [format "Clock balance: %s on a copy of its own, %s, from %s, %+.3f ns" [pin_name $load] \
    [$copy getName] [$other getName] $shift]
}

# Loads of tree buffers. A net below the load itself is no choice.
foreach quadrant $balanced {
  set nets [tree_walk $quadrant_root($quadrant)]
  foreach net $nets {
    set driver [driver_of $net]
    foreach load [input_pins $net] {
      if {[detour [pin_point $driver] [pin_point $load]] == 0} {
        continue
      }
      set inside [concat {*}[lmap output [clock_outputs [$load getInst]] {nets_below [$output getNet]}]]
      set others {}
      foreach other $nets {
        if {$other ne $net && [lsearch -exact $emptied [$other getName]] < 0 && [lsearch -exact $inside $other] < 0} {
          lappend others $other
        }
      }
      move_load $load $net $others
    }
  }
}

# Registers behind gates. The copies of a gate (NAME and NAME_copyN)
# take its enable and test enable through buffers only, and each drives
# its registers itself or through buffers.
proc gated_nets {gate} {
  set net  [[$gate findITerm GCLK] getNet]
  set nets [list $net]
  foreach load [input_pins $net] {
    if {[is_buffer [$load getInst]]} {
      lappend nets [[[$load getInst] findITerm X] getNet]
    }
  }
  return $nets
}

array unset copies
foreach inst [$block getInsts] {
  if {[string match $gate_pattern [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend copies([regsub {_copy[0-9]+$} [$inst getName] {}]) $inst
  }
}
# Every gate is taken, a single copy and a single load too: run 17's
# config_q[29] stood across a bank from a gate that these tests had
# passed over.
foreach original [array names copies] {
  foreach gate $copies($original) {
    foreach net [gated_nets $gate] {
      set driver [driver_of $net]
      foreach load [input_pins $net] {
        if {[is_buffer [$load getInst]] || [detour [pin_point $driver] [pin_point $load]] == 0} {
          continue
        }
        set others {}
        foreach other $copies($original) {
          if {$other ne $gate && [quadrant_of $other] eq [quadrant_of $gate]} {
            set others [concat $others [gated_nets $other]]
          }
        }
        if {![move_load $load $net $others]} {
          split_copy $gate $load
        }
      }
    }
  }
}

foreach name $emptied {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    take_out_idle $net
  }
}

# A gate whose last load took a copy of its own is taken out.
foreach inst [$block getInsts] {
  if {![string match $gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [input_pins $net]] == 0} {
    puts "Clock balance: [$inst getName] left without a load taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Every clock sink and passer left across a macro from its driver
set across 0
foreach quadrant $balanced {
  foreach net [nets_below $quadrant_root($quadrant)] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    foreach load [input_pins $net] {
      if {[detour [pin_point $driver] [pin_point $load]] > 0} {
        puts "Clock balance: [pin_name $load] still across a macro from [pin_name $driver]"
        incr across
      }
    }
  }
}
puts "Clock balance: $across clock pins left across a macro from their driver"
estimate_parasitics -placement
puts "Clock balance: $moved_loads loads moved off nets across macros, $kept_loads kept,\
  [llength $emptied] nets left without a load, $split_copies gate copies added"

# ==================================================================
# Windows
# ==================================================================
# A quadrant's window runs from its earliest to its latest register,
# gated ones included, at the slow corner. The few sinks at each end
# named by balance_trim are left out of it, so that one far gate copy
# does not set the delay of a whole quadrant. Macro pins are balanced
# against the registers afterwards.
proc quadrant_window {quadrant} {
  set arrivals {}
  foreach iterm [sinks_below $::quadrant_root($quadrant)] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals $::sink_arrival($iterm)
    }
  }
  set arrivals [lsort -real $arrivals]
  set skip [expr {int(floor([llength $arrivals] * $::balance_trim))}]
  return [list [lindex $arrivals $skip] [lindex $arrivals end-$skip]]
}

# The ceiling of the levelling: the arrival that all but balance_top
# of the registers reach by. A whole branch late on a way round a macro
# would otherwise set it, and every other branch would be delayed to it.
proc register_ceiling {} {
  set arrivals {}
  foreach quadrant $::balanced {
    foreach iterm [sinks_below $::quadrant_root($quadrant)] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend arrivals $::sink_arrival($iterm)
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int(floor([llength $arrivals] * (1.0 - $::balance_top)))}]]
}

proc window_text {window} {
  return [format "%.3f to %.3f ns" {*}$window]
}

time_sinks
foreach quadrant $balanced {
  set window($quadrant) [quadrant_window $quadrant]
}

# ==================================================================
# Delay chains
# ==================================================================
# A chain of buffers in front of pins of one cell, each link the cell
# of balance_cells that comes nearest the delay still wanted without
# passing it by more than balance_tolerance, nor the chain the limit.
# The delay is judged at the cell's clock output, or at a macro's first
# pin, in front of which the chain stands just outside the macro's
# edge. Each cell is tried on the first link, and later links drive
# the same kind of load. Returns the delay added and the cells.
proc delay_chain {pins wanted limit name} {
  estimate_parasitics -placement
  set pin    [lindex $pins 0]
  set head   [$pin getInst]
  set output [lindex [clock_outputs $head] 0]
  if {$output eq {}} {
    set output $pin
  }
  if {[[$head getMaster] isBlock]} {
    set box  [$head getBBox]
    lassign [pin_point $pin] x y
    set side [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
    set spot [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + $side * 2 * $::macro_halo / 3.0}]]
  } else {
    set spot [lmap value [$head getLocation] {expr {$value / double($::dbu)}}]
  }
  set loads  [lmap load $pins {get_pins [pin_name $load]}]
  set start  [pin_arrival $output]
  set links  {}
  array unset steps
  while {[llength $links] < $::balance_buffers_max} {
    set before  [pin_arrival $output]
    set missing [expr {$wanted - ($before - $start)}]
    set room    [expr {min($missing + $::balance_tolerance, $limit - ($before - $start))}]
    if {$missing < $::balance_tolerance} {
      break
    }
    if {[array size steps] == 0} {
      insert_buffer -buffer_cell [lindex $::balance_cells 0] -load_pins $loads -location $spot \
        -buffer_name ${name}_buffer -net_name $name
      estimate_parasitics -placement
      set trial [[driver_of [$pin getNet]] getInst]
      foreach cell $::balance_cells {
        $trial swapMaster [$::db findMaster $cell]
        set steps($cell) [expr {[pin_arrival $output] - $before}]
      }
    }
    set best {}
    foreach cell $::balance_cells {
      if {$steps($cell) <= $room && ($best eq {} || $steps($cell) > $steps($best))} {
        set best $cell
      }
    }
    if {$best eq {}} {
      break
    }
    if {[info exists trial]} {
      $trial swapMaster [$::db findMaster $best]
      unset trial
    } else {
      insert_buffer -buffer_cell $best -load_pins $loads -location $spot -buffer_name ${name}_buffer \
        -net_name $name
      estimate_parasitics -placement
    }
    lappend links $best
  }
  if {[info exists trial]} {
    # Even the fastest link passes the delay wanted by too much.
    set input [[$trial findITerm A] getNet]
    set added [[$trial findITerm X] getNet]
    foreach load $pins {
      $load disconnect
    }
    odb::dbInst_destroy $trial
    odb::dbNet_destroy $added
    foreach load $pins {
      $load connect $input
    }
    estimate_parasitics -placement
  }
  return [list [expr {[pin_arrival $output] - $start}] $links]
}

# ==================================================================
# Delay at each quadrant root
# ==================================================================
# Delay at a quadrant's root moves its whole window. The widest window
# sets the least skew that root delays can give, and the latest end,
# up to the ceiling, sets the insertion delay, which no delay lowers. Each other quadrant
# is centred between the two, so that it keeps room on both sides for
# the change that routing brings. The chain stands in front of the
# quadrant's first arm buffer, which keeps driving the arm.
set latest [register_ceiling]
set widest 0.0
foreach quadrant $balanced {
  lassign $window($quadrant) early late
  set late   [expr {min($late, $latest)}]
  set widest [expr {max($widest, $late - $early)}]
}
foreach quadrant $balanced {
  lassign $window($quadrant) early late
  set late   [expr {min($late, $latest)}]
  set least  [expr {max(0.0, $latest - $widest - $early)}]
  set most   [expr {$latest - $late}]
  set wanted [expr {($least + $most) / 2.0}]
  set head   [[$block findInst clock_${quadrant}_0_buffer] findITerm A]
  lassign [delay_chain [list $head] $wanted $most clock_${quadrant}_balance] added links
  set window($quadrant) [lmap value $window($quadrant) {expr {$value + $added}}]
  puts [format "Clock balance %s: %s, %.3f ns wanted at the root, %.3f ns added by %d buffers (%s)" \
    $quadrant [window_text [list $early $late]] $wanted $added [llength $links] [join $links { }]]
}

# ==================================================================
# Early branches
# ==================================================================
# Within a quadrant, a branch whose sinks all come before the window,
# which ends at the ceiling and is balance_window wide,
# gets delay in front of it, at the highest buffer, gate or macro where
# that leaves its latest sink within the window. A macro's pins on one
# net share their chain. This runs once late gates have moved up their
# trees and macro pins have their buffers, which are judged on the
# placement estimate alone and came out of routing early. A macro pin
# is held within balance_macro_above after the register mean, since
# one that a branch's delay took to the window's end came out of
# routing 0.18 ns after it: its late end counts so much later. A macro
# clocked early on purpose counts as if it stood at its aim.
proc branch_window {pin} {
  if {[info exists ::branch_memo($pin)]} {
    return $::branch_memo($pin)
  }
  set outputs [clock_outputs [$pin getInst]]
  if {[llength $outputs] == 0} {
    set early $::sink_arrival($pin)
    set late  $early
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} {
      if {[lsearch -exact $::early_macros [$master getName]] >= 0} {
        set early [expr {$early + $::macro_early}]
      }
      set late [expr {$early + $::macro_headroom}]
    }
  } else {
    set early 1e9
    set late  -1e9
    foreach output $outputs {
      foreach load [input_pins [$output getNet]] {
        lassign [branch_window $load] load_early load_late
        set early [expr {min($early, $load_early)}]
        set late  [expr {max($late, $load_late)}]
      }
    }
  }
  set ::branch_memo($pin) [list $early $late]
  return $::branch_memo($pin)
}

proc lift_branch {pin offset} {
  if {[info exists ::lifted($pin)]} {
    return
  }
  lassign [branch_window $pin] early late
  set early   [expr {$early + $offset}]
  set late    [expr {$late + $offset}]
  set outputs [clock_outputs [$pin getInst]]
  set macro   [[[$pin getInst] getMaster] isBlock]
  if {$early >= $::window_low - $::balance_tolerance || ([llength $outputs] == 0 && !$macro)} {
    return
  }
  set pins [list $pin]
  if {$macro} {
    foreach other [input_pins [$pin getNet]] {
      if {$other ne $pin && [$other getInst] eq [$pin getInst]} {
        lappend pins $other
        set ::lifted($other) 1
      }
    }
  }
  set room [expr {$::window_high - $late}]
  if {$room >= $::balance_tolerance} {
    lassign [delay_chain $pins [expr {min($::window_low - $early, $room)}] $room clock_lift] added links
    if {[llength $links] > 0} {
      incr ::lifted_branches
      incr ::lift_buffers [llength $links]
      set offset [expr {$offset + $added}]
    }
  }
  foreach output $outputs {
    foreach load [input_pins [$output getNet]] {
      lift_branch $load $offset
    }
  }
}

proc lift_early_branches {} {
  time_sinks
  set ::window_high [register_ceiling]
  set ::window_low  [expr {$::window_high - $::balance_window}]
  set total 0.0
  set count 0
  foreach quadrant $::balanced {
    foreach iterm [sinks_below $::quadrant_root($quadrant)] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set total [expr {$total + $::sink_arrival($iterm)}]
        incr count
      }
    }
  }
  set ::macro_headroom [expr {max(0.0, $::window_high - $total / $count - $::balance_macro_above)}]
  set ::lifted_branches 0
  set ::lift_buffers    0
  array unset ::branch_memo
  array unset ::lifted
  foreach quadrant $::balanced {
    foreach pin [input_pins $::quadrant_root($quadrant)] {
      branch_window $pin
    }
  }
  foreach quadrant $::balanced {
    foreach pin [input_pins $::quadrant_root($quadrant)] {
      lift_branch $pin 0.0
    }
  }
  array unset ::branch_memo
  puts [format "Clock balance: %d branches before %.3f ns given %d buffers" $::lifted_branches $::window_low \
    $::lift_buffers]
}

# ==================================================================
# Late branches
# ==================================================================
# The tree builder clocks a gate's own pin with the registers, so the
# gate and the buffer behind it come on top of the tree. On the grade's
# release 1.7 tree eight word gates of lanes 0 and 1 hung on one leaf
# seven levels below the quadrant root, whose flops came out of routing
# 0.39 to 0.43 ns after the register mean, and every net above that
# leaf was full, so none could move up. Branches whose latest register
# comes more than balance_late_cap after the register mean are taken
# off their net together onto a buffer of their own, the largest tree
# cell, beside the driver of the nearest net above with room that
# brings them to half the cap. Hung on such nets themselves, as on a
# first trial, their wires slowed the nets' other sinks, and the tree's
# spread grew from 0.77 to 1.14 ns. A buffer that leaves them no earlier
# is taken out again.
proc branch_registers {pin} {
  set outputs [clock_outputs [$pin getInst]]
  if {[llength $outputs] == 0} {
    return [list $pin]
  }
  set registers {}
  foreach output $outputs {
    foreach sink [sinks_below [$output getNet]] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend registers $sink
      }
    }
  }
  return $registers
}

proc latest_arrival {registers} {
  return [tcl::mathfunc::max {*}[lmap register $registers {pin_arrival $register}]]
}

proc cap_late_branches {} {
  time_sinks
  set total 0.0
  set count 0
  foreach quadrant $::balanced {
    foreach iterm [sinks_below $::quadrant_root($quadrant)] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set total [expr {$total + $::sink_arrival($iterm)}]
        incr count
      }
    }
  }
  set mean  [expr {$total / $count}]
  set cap   [expr {$mean + $::balance_late_cap}]
  set aim   [expr {$mean + $::balance_late_cap / 2.0}]
  set floor [expr {$mean - $::balance_late_cap}]

  # Late branches by the net that they hang on
  array unset late_loads
  foreach quadrant $::balanced {
    foreach net [tree_walk $::quadrant_root($quadrant)] {
      foreach load [input_pins $net] {
        set inst [$load getInst]
        if {[is_buffer $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        set arrivals {}
        foreach register [branch_registers $load] {
          if {[info exists ::sink_arrival($register)]} {
            lappend arrivals $::sink_arrival($register)
          }
        }
        if {[llength $arrivals] > 0 && [tcl::mathfunc::max {*}$arrivals] > $cap} {
          lappend late_loads([$net getName]) [list $load [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals]]
        }
      }
    }
  }

  set tapped 0
  set kept   0
  foreach name [lsort [array names late_loads]] {
    set net     [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set entries $late_loads($name)
    set loads   [lmap entry $entries {lindex $entry 0}]
    set early   [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set late    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set registers [concat {*}[lmap load $loads {branch_registers $load}]]
    set source  [driver_of $net]
    set centre  [list [expr {int([::tcl::mathop::+ {*}[lmap load $loads {lindex [pin_point $load] 0}]] / [llength $loads])}] \
      [expr {int([::tcl::mathop::+ {*}[lmap load $loads {lindex [pin_point $load] 1}]] / [llength $loads])}]]

    # The stage that the new buffer adds is taken as that of the net's
    # own driver.
    set stage  [expr {[pin_arrival $source] - [pin_arrival [[$source getInst] findITerm A]]}]
    set choice {}
    set up     $net
    while {1} {
      set driver [driver_of $up]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set up    [[[$driver getInst] findITerm A] getNet]
      set above [driver_of $up]
      if {$above eq "NULL" || [llength [input_pins $up]] >= $::clock_fanout} {
        continue
      }
      if {[distance [pin_point $above] $centre] > $::balance_reach || [detour [pin_point $above] $centre] > 0} {
        continue
      }
      set shift [expr {[pin_arrival $above] + $stage - [pin_arrival $source]}]
      if {$early + $shift < $floor} {
        break
      }
      set choice [list $up $above $shift]
      if {$late + $shift <= $aim} {
        break
      }
    }
    if {$choice eq {} || [lindex $choice 2] > -$::balance_tolerance} {
      puts [format "Clock late: %d branches stay on %s, latest register %+.3f ns from the mean" [llength $loads] \
        $name [expr {$late - $mean}]]
      incr kept [llength $loads]
      continue
    }
    lassign $choice up above shift
    set before [latest_arrival $registers]
    set pins   [lmap load $loads {get_pins [pin_name $load]}]
    lassign [pin_point $above] x y
    insert_buffer -buffer_cell [lindex $::tree_cells end] -load_pins $pins \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clock_late_buffer -net_name clock_late_net
    set output [[lindex $loads 0] getNet]
    set tap    [[driver_of $output] getInst]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $up
    estimate_parasitics -placement
    set after [latest_arrival $registers]
    if {$after > $before - $::balance_tolerance} {
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      puts [format "Clock late: %d branches stay on %s, %+.3f ns on a buffer from %s" [llength $loads] $name \
        [expr {$after - $before}] [$up getName]]
      incr kept [llength $loads]
      continue
    }
    if {[llength [input_pins $net]] == 0} {
      take_out_idle $net
    }
    puts [format "Clock late: %d branches of %s on %s from %s, latest register %+.3f ns from the mean, %+.3f ns" \
      [llength $loads] $name [$tap getName] [$up getName] [expr {$late - $mean}] [expr {$after - $before}]]
    incr tapped [llength $loads]
  }
  estimate_parasitics -placement
  puts [format "Clock late: %d branches after %.3f ns on buffers of their own, %d kept" $tapped $cap $kept]
}

# ==================================================================
# Report
# ==================================================================
# The whole clock by quadrant, macro pins included, with its extremes,
# as the windows take it
proc report_clock_balance {} {
  time_sinks
  set every {}
  foreach quadrant $::balanced {
    set arrivals {}
    foreach iterm [sinks_below $::quadrant_root($quadrant)] {
      lappend arrivals [list $::sink_arrival($iterm) $iterm]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    puts [format "Clock balance %s: %d sinks, %.3f to %.3f ns" $quadrant [llength $arrivals] \
      [lindex $arrivals 0 0] [lindex $arrivals end 0]]
    set every [concat $every $arrivals]
  }
  set every [lsort -real -index 0 $every]
  foreach entry [concat [lrange $every 0 2] [lrange $every end-2 end]] {
    puts [format "Clock balance: %.3f ns at %s" [lindex $entry 0] [pin_name [lindex $entry 1]]]
  }
  set total 0.0
  set count 0
  foreach entry $every {
    if {![[[[lindex $entry 1] getInst] getMaster] isBlock]} {
      set total [expr {$total + [lindex $entry 0]}]
      incr count
    }
  }
  puts [format "Clock balance: %d sinks, %.3f to %.3f ns, %.3f ns apart, register mean %.3f ns" [llength $every] \
    [lindex $every 0 0] [lindex $every end 0] [expr {[lindex $every end 0] - [lindex $every 0 0]}] \
    [expr {$total / $count}]]
}
