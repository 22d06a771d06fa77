# ------------------------------------------------------------------
# cts.tcl    Clock trunk, quadrant trees and timing repair
# ------------------------------------------------------------------

set from_stage   detail_place
set both_corners 1
source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==================================================================
# Port buffers
# ==================================================================
# Every port that switches meets a buffer of its own. buffer_ports
# passes over outputs that case analysis holds, such as scan_out in
# the functional view, so those get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
}
detailed_placement

# Setup repair with a margin took the buffer of m_axis_tready out, so
# the port buffers, of a size that needs no repair, are kept from it;
# their nets stay open to it.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells [lsort -unique $port_cells]]
puts "Port buffers: [llength [lsort -unique $port_cells]] kept from repair"

# ==================================================================
# Helpers
# ==================================================================
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The quadrant of a cell by its centre, as the scan stitch takes it
proc quadrant_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y < $::middle_y ? "s" : "n"}][expr {$x < $::middle_x ? "w" : "e"}]
}

# Macros and their halos, in database units
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [um $macro_halo]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The nearest point to x y that lies in the core and outside every macro
proc free_point {x y} {
  set core [$::block getCoreArea]
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [um 5])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [um 5])}]
    set moved 0
    foreach box $::keep_out {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set choices [list [list [expr {$x0 - [um 2]}] $y] [list [expr {$x1 + [um 2]}] $y] \
          [list $x [expr {$y0 - [um 2]}]] [list $x [expr {$y1 + [um 2]}]]]
        set best {}
        foreach choice $choices {
          set distance [expr {abs([lindex $choice 0] - $x) + abs([lindex $choice 1] - $y)}]
          if {$best eq {} || $distance < $best_distance} {
            set best $choice
            set best_distance $distance
          }
        }
        lassign $best x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Points every step along an L-shaped path, the leg along first_axis first
proc path_points {from to count first_axis} {
  lassign $from x0 y0
  lassign $to x1 y1
  set legs [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set run [expr {$legs * double($index) / $count}]
    if {$first_axis eq "y"} {
      set first [expr {abs($y1 - $y0)}]
      if {$run <= $first} {
        set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]]
      } else {
        set rest [expr {$run - $first}]
        set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
      }
    } else {
      set first [expr {abs($x1 - $x0)}]
      if {$run <= $first} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y0]
      } else {
        set rest [expr {$run - $first}]
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
      }
    }
    lappend points [free_point {*}[lmap value $point {expr {int($value)}}]]
  }
  return $points
}

# A buffer at x y between two nets; the new output net is returned. The
# buffer takes the net's name with _buffer, since a netlist reader
# refuses a cell and a net of one name.
proc chain_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::trunk_nets [$output getName]
  return $output
}

# ==================================================================
# Sinks by quadrant
# ==================================================================
# The quadrant lines are the core's middle lines, as in the scan
# stitching, whose lockup latches stand where chains cross them.
set port     [$block findBTerm $clock_port]
set port_net [$port getNet]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quadrants {sw se nw ne}

foreach quadrant $quadrants {
  set sinks($quadrant) {}
  set sum_x($quadrant) 0.0
  set sum_y($quadrant) 0.0
}
set mass_x 0.0
set mass_y 0.0
set register_count 0
# A clock gate weighs as much as the flops behind it, which stand
# around it.
foreach iterm [$port_net getITerms] {
  lassign [pin_point $iterm] x y
  set quadrant [quadrant_of [$iterm getInst]]
  lappend sinks($quadrant) $iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set weight 1
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set weight [llength [[$gated getNet] getITerms]]
  }
  set sum_x($quadrant) [expr {$sum_x($quadrant) + $weight * $x}]
  set sum_y($quadrant) [expr {$sum_y($quadrant) + $weight * $y}]
  set weights($quadrant) [expr {[info exists weights($quadrant)] ? $weights($quadrant) + $weight : $weight}]
  set mass_x [expr {$mass_x + $weight * $x}]
  set mass_y [expr {$mass_y + $weight * $y}]
  incr register_count $weight
}
if {$register_count == 0} {
  error "no register on the clock port $clock_port"
}

# ==================================================================
# Trunk from the port to the root
# ==================================================================
# The root stands at the middle of the register mass. The trunk climbs
# from the south-west pin and then runs east, with a strong buffer every
# trunk step, on Metal4 and Metal5 at double width and spacing.
set trunk_nets {}
set port_box   [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]]
set root_point [free_point [expr {int($mass_x / $register_count)}] [expr {int($mass_y / $register_count)}]]

set length [expr {(abs([lindex $root_point 0] - [lindex $port_point 0]) + \
  abs([lindex $root_point 1] - [lindex $port_point 1])) / double($dbu)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
set net $port_net
set index 0
foreach point [path_points $port_point $root_point $stages y] {
  set net [chain_buffer clock_trunk_$index $trunk_cell $net {*}$point]
  incr index
}
set root_net $net
puts [format "Clock trunk: %d buffers over %.0f um to the root at %.1f %.1f um" $stages $length \
  [expr {[lindex $root_point 0] / double($dbu)}] [expr {[lindex $root_point 1] / double($dbu)}]]

# ==================================================================
# Quadrant branches
# ==================================================================
# Each branch runs from the root to the middle of its quadrant's sinks,
# first north or south beside the root, which stands west of the banks,
# so that no branch has to cross a bank. All branches get as many
# buffers as the longest, so that they leave the root level with one
# another.
set arm_stages 1
foreach quadrant $quadrants {
  set count [llength $sinks($quadrant)]
  if {$count == 0 || ![info exists weights($quadrant)]} {
    continue
  }
  set aim($quadrant) [free_point [expr {int($sum_x($quadrant) / $weights($quadrant))}] \
    [expr {int($sum_y($quadrant) / $weights($quadrant))}]]
  set arm($quadrant) [expr {(abs([lindex $aim($quadrant) 0] - [lindex $root_point 0]) + \
    abs([lindex $aim($quadrant) 1] - [lindex $root_point 1])) / double($dbu)}]
  set arm_stages [expr {max($arm_stages, int(ceil($arm($quadrant) / $trunk_step)))}]
}

set tree_nets {}
foreach quadrant $quadrants {
  if {![info exists aim($quadrant)]} {
    continue
  }
  set net $root_net
  set index 0
  foreach point [path_points $root_point $aim($quadrant) $arm_stages y] {
    set net [chain_buffer clock_${quadrant}_$index $trunk_cell $net {*}$point]
    incr index
  }
  foreach iterm $sinks($quadrant) {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "Clock branch %s: %d sinks, %.0f um from the root, %d buffers" $quadrant \
    [llength $sinks($quadrant)] $arm($quadrant) $arm_stages]
}

# Gated and multiplexed clocks get trees of their own. Registers and
# latches drive Q, so a sink with any other output passes the clock on.
foreach quadrant $quadrants {
  foreach iterm $sinks($quadrant) {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [lsearch -exact {Q Q_N} [[$output getMTerm] getName]] < 0} {
        lappend tree_nets [[$output getNet] getName]
      }
    }
  }
}
set tree_nets [lsort -unique $tree_nets]

detailed_placement

# ==================================================================
# Gated branches
# ==================================================================
# Each copy of a clock gate drives at most gate_group_max flops near it
# (gate_split.tcl). It drives them itself where its load allows, else
# through one buffer at their centre, the smallest that can; the tree
# builder put up to six buf_16 behind a copy of two flops.
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count / double($::dbu)}] [expr {$sum_y / $count / double($::dbu)}]]
}

set gate_nets  {}
set other_nets {}
foreach name [lsearch -all -inline -not -glob $tree_nets clock_*] {
  set net [$block findNet $name]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    lappend gate_nets $name
  } else {
    lappend other_nets $name
  }
}

# Once the clocks are propagated, an estimate prices an unbuilt gated
# net as a trunk, so the load is counted from the pins and a wire of
# the group's half perimeter, taken 1.3 times and lengthened for each
# sink past the fourth.
source [file join [file dirname [info script]] fanout_plan.tcl]
set gate_buffered {}
foreach name $gate_nets {
  set net [$block findNet $name]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } else {
      lappend points [list $iterm {*}[pin_point $iterm]]
    }
  }
  # More loads than the fanout limit are shared among buffers by place.
  if {[llength $points] > $clock_fanout} {
    set load_groups [place_groups $points $clock_fanout 1e9]
  } else {
    set load_groups [list $points]
  }
  foreach load_group $load_groups {
    set xs [lmap point $load_group {lindex $point 1}]
    set ys [lmap point $load_group {lindex $point 2}]
    if {[llength $load_groups] == 1} {
      lassign [pin_point [$gate findITerm GCLK]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set wire [expr {$span * (1.3 + 0.08 * max(0, [llength $xs] - 4)) * $gate_wire_cap}]
    set load [expr {[llength $load_group] * $gate_pin_cap + $wire}]
    set master {}
    foreach {limit cell} $gate_drives {
      if {$load <= $limit && ($cell ne "gate" || [llength $load_groups] == 1)} {
        set master $cell
        break
      }
    }
    if {$master eq {}} {
      error "clock gate [$gate getName] drives [format %.3f $load] pF, more than any buffer of gate_drives"
    }
    if {$master eq "gate"} {
      continue
    }
    set pins [lmap point $load_group {
      get_pins [[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]
    }]
    insert_buffer -buffer_cell $master -load_pins $pins -location [lmap value [group_centre $load_group] {
      expr {$value / double($dbu)}}] -buffer_name clock_gate_buffer -net_name clock_gate_net
    set driver [driver_of [[lindex $load_group 0 0] getNet]]
    lappend gate_buffered [[$driver getInst] getName]
  }
}
set sizes [dict create]
foreach name $gate_buffered {
  dict incr sizes [[[$block findInst $name] getMaster] getName]
}
puts "Clock gates: [llength $gate_nets] copies, [llength $gate_buffered] buffers behind them ($sizes)"
detailed_placement

# ==================================================================
# Trees
# ==================================================================
# Other passers (the TAP's clock multiplexer) get trees of their own
# first, so that the quadrant trees, built next, balance them by the
# time behind them.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
set branch_nets [lsearch -all -inline -glob $tree_nets clock_*]
if {[llength $other_nets] > 0} {
  clock_tree_synthesis -clk_nets $other_nets -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -balance_levels -apply_ndr none {*}$tree_options
  detailed_placement
}

# The SRAMs' clock pins have no inner delay in their models, so they
# are balanced at the pins. CTS_ARGS carries the tree builder's own
# options.
clock_tree_synthesis -clk_nets $branch_nets -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels -apply_ndr none {*}$tree_options
detailed_placement

# ==================================================================
# Tree buffer sizes
# ==================================================================
# The tree builder left a few of its buffers on 0.4 pF of wire across a
# quadrant, which made the latest registers 0.4 ns late; those buffers
# become the trunk's cell. It also drove a third of the leaves with
# buf_8 where buf_4 meets the slew: each draws about 4 uW more at 120
# MHz, so leaves under clock_leaf_cap are made buf_4.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set upsized 0
set downsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set load [get_property [get_nets [$output getName]] capacitance]
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $tree_cells [[[$iterm getInst] getMaster] getName]] >= 0} {
      set leaf 0
    }
  }
  if {$load > $clock_net_cap_max} {
    $inst swapMaster [$db findMaster $trunk_cell]
    incr upsized
  } elseif {$leaf && [[$inst getMaster] getName] eq [lindex $tree_cells end] && $load < $clock_leaf_cap} {
    $inst swapMaster [$db findMaster [lindex $tree_cells end-1]]
    incr downsized
  }
}
puts "Clock tree: $upsized buffers on nets over $clock_net_cap_max pF made $trunk_cell,\
  $downsized leaves under $clock_leaf_cap pF made [lindex $tree_cells end-1]"
detailed_placement

# ==================================================================
# Gated branches and macros
# ==================================================================
# Branches are levelled by the arrival windows of their registers,
# those behind gates included, and the macros' clock pins, which the
# tree leaves early, get buffers in front. scan_mode is held at 1
# meanwhile, so that the multiplexer passes clk.
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Sinks under a net, through the buffers of the tree
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::plain_buffers [[$inst getMaster] getName]] >= 0} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm X] getNet]]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Nets of a tree, through its buffers
proc tree_nets_under {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $::tree_cells [[$inst getMaster] getName]] >= 0} {
      set found [concat $found [tree_nets_under [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}


foreach quadrant $quadrants {
  set registers($quadrant) {}
  foreach iterm $sinks($quadrant) {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins($inst) $iterm
      continue
    }
    set passer 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [lsearch -exact {Q Q_N} [[$output getMTerm] getName]] < 0} {
        set registers($quadrant) [concat $registers($quadrant) [tree_leaves [$output getNet]]]
        set passer 1
      }
    }
    if {!$passer} {
      lappend registers($quadrant) $iterm
    }
  }
}

# The quadrant trees are levelled against one another by the spread
# of their registers.
source [file join [file dirname [info script]] clock_balance.tcl]
set register_mean [mean_arrival [concat {*}[lmap quadrant $quadrants {set registers($quadrant)}]]]

# A gate whose flops still come late by more than gate_late moves up
# its quadrant tree, one level at a time, to the net that feeds its
# tap's buffer, where that net has room, unless its flops would then
# come more than gate_early before the register mean. The tree builder
# left a few gates of far-off flops 0.3 ns after the register mean.
foreach inst [$block getInsts] {
  if {![string match $gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set leaves [tree_leaves [[$inst findITerm GCLK] getNet]]
  if {[llength $leaves] == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set moved 0
  while {$moved < $gate_lift_max && [mean_arrival $leaves] - $register_mean > $gate_late} {
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "NULL" || [lsearch -exact $tree_cells [[[$driver getInst] getMaster] getName]] < 0} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set loads 0
    foreach pin [$parent getITerms] {
      incr loads [$pin isInputSignal]
    }
    if {$loads >= $clock_fanout} {
      break
    }
    set below [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    if {[mean_arrival $leaves] - $register_mean < -$gate_early} {
      $clock_pin disconnect
      $clock_pin connect $below
      estimate_parasitics -placement
      break
    }
    incr moved
  }
  if {$moved > 0} {
    puts [format "Clock gate: %s up %d levels, %+.3f ns from the register mean" [$inst getName] $moved \
      [expr {[mean_arrival $leaves] - $register_mean}]]
  }
}

# A gate that moved up can leave a tree buffer with no load, which is
# taken out, and its driver too if that is then left without one.
set emptied 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0 || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads == 0} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr emptied
      set again 1
    }
  }
}
puts "Clock tree: $emptied buffers left without a load taken out"
estimate_parasitics -placement

# The tree net of the macro's quadrant whose driver, with the wire to
# the pins, brings them nearest an arrival; it has room for them, lies
# within balance_reach and needs no way round a macro.
proc macro_net {iterms arrival} {
  set load     [lindex $iterms 0]
  set quadrant [quadrant_of [$load getInst]]
  if {[lsearch -exact $::balanced $quadrant] < 0} {
    return {}
  }
  set best {}
  foreach net [tree_walk $::quadrant_root($quadrant)] {
    if {$net ne [$load getNet] && [llength [input_pins $net]] + [llength $iterms] > $::clock_fanout} {
      continue
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      continue
    }
    set reach [distance [pin_point $source] [pin_point $load]]
    if {$reach > $::balance_reach || [detour [pin_point $source] [pin_point $load]] > 0} {
      continue
    }
    set miss [expr {abs([pin_arrival $source] + $::balance_wire_delay * $reach - $arrival)}]
    if {$best eq {} || $miss < $best_miss} {
      set best      $net
      set best_miss $miss
    }
  }
  return $best
}

# Early macros whose read path binds are aimed later in their window
proc early_shift {master} {
  foreach {name shift} $::macro_early_shift {
    if {$name eq $master} {
      return $shift
    }
  }
  return 0.0
}

set balance_cell [lindex $tree_cells 1]
foreach inst [array names macro_pins] {
  array unset group
  foreach iterm $macro_pins($inst) {
    lappend group([[$iterm getNet] getName]) $iterm
  }
  set box [$inst getBBox]
  foreach name [array names group] {
    set iterms $group($name)
    set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
    lassign [pin_point [lindex $iterms 0]] x y
    set side [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
    set spot [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side * 2 * $macro_halo / 3.0}]]
    set wanted [expr {[lsearch -exact $early_macros [[$inst getMaster] getName]] >= 0 ? \
      $macro_early + [early_shift [[$inst getMaster] getName]] : 0.0}]

    # An early macro moves to the tree net of its quadrant that brings
    # its pins nearest the aim, where that is not its own. A move a level
    # up overshot: label macros left the tree at 0.31 ns early, where
    # the window ends at 0.30.
    set raised 0
    set early [expr {$register_mean - [mean_arrival $iterms]}]
    if {$wanted > 0.0 && abs($early - $wanted) > $balance_tolerance} {
      set below [[lindex $iterms 0] getNet]
      set net   [macro_net $iterms [expr {$register_mean - $wanted}]]
      if {$net ne {} && $net ne $below} {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        take_out_idle $below
        estimate_parasitics -placement
        set raised 1
      }
    }

    # A macro late on the tree moves to the tree net of its quadrant that
    # brings its pins nearest the register mean. Behind a leaf buffer of
    # its own, a lane bank stood 0.13 ns late here and 0.28 ns late on the
    # extracted wires, past the clock check's 0.15.
    set early [expr {$register_mean - [mean_arrival $iterms]}]
    if {$wanted == 0.0 && $early <= -$macro_window} {
      set below [[lindex $iterms 0] getNet]
      set net   [macro_net $iterms $register_mean]
      if {$net ne {} && $net ne $below} {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        take_out_idle $below
        estimate_parasitics -placement
        set raised 1
      }
    }

    # An early macro's buffers are chosen by their step, since one buf_4
    # in front took a label macro from 0.29 to 0.13 ns early, out of its
    # window.
    set added 0
    set early [expr {$register_mean - [mean_arrival $iterms]}]
    if {$wanted > 0.0 && $early > $wanted + $balance_tolerance} {
      lassign [delay_chain $iterms [expr {$early - $wanted}] \
        [expr {$early - [lindex $macro_early_window 0] - $balance_tolerance}] clock_macro] delay links
      set added [llength $links]
    }
    while {$wanted == 0.0 && $added < 4 && $register_mean - [mean_arrival $iterms] >= $macro_window} {
      insert_buffer -buffer_cell $balance_cell -load_pins $pins -location $spot \
        -buffer_name clock_balance_buffer -net_name clock_balance
      estimate_parasitics -placement
      incr added
    }
    puts [format "Clock macro: %s %s, moved %d, %d buffers, %.3f ns early" [$inst getName] \
      [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,] $raised $added \
      [expr {$register_mean - [mean_arrival $iterms]}]]
  }
}
# The read registers of an early macro sit behind gates beside the
# macro, which the tree clocked as early as the macro itself: on the
# speed grade's first tree the sums' registers came 0.14 ns before its
# clock pin, and gave its offset back. Each of their gates gets delay in
# front, to come after the register mean by at most read_gate_late, as
# the buffers' steps allow.
set read_gate_late 0.1
set read_gates {}
foreach inst [array names macro_pins] {
  if {[lsearch -exact $early_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$clock_pin getNet]]
      while {$driver ne "NULL" && [lsearch -exact $plain_buffers [[[$driver getInst] getMaster] getName]] >= 0} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver ne "NULL" && [string match $gate_pattern [[[$driver getInst] getMaster] getName]]
          && [lsearch -exact $read_gates [$driver getInst]] < 0} {
        lappend read_gates [$driver getInst]
      }
    }
  }
}
set register_mean [mean_arrival [concat {*}[lmap quadrant $quadrants {set registers($quadrant)}]]]
foreach gate $read_gates {
  set leaves [tree_leaves [[$gate findITerm GCLK] getNet]]
  set offset [expr {[mean_arrival $leaves] - $register_mean}]
  if {[llength $leaves] == 0 || $offset > -$balance_tolerance} {
    continue
  }
  lassign [delay_chain [list [$gate findITerm CLK]] [expr {$read_gate_late / 2.0 - $offset}] \
    [expr {$read_gate_late - $offset}] clock_read] added links
  puts [format "Clock read gate: %s %+.3f ns from the register mean, %.3f ns added by %d buffers" \
    [$gate getName] $offset $added [llength $links]]
}

lift_early_branches
cap_late_branches

# ==================================================================
# Early macro drivers
# ==================================================================
# The delay lifted into early branches and the moves of late ones come
# after the macros were set, and bring the register mean later: release
# 1.7's parent table left the macro step 0.185 ns early and came out of
# routing 0.404 ns early, on a buf_2 shared with another load, which
# the ECO stage could not resize for it. An early macro's clock pins on
# one net get a driver of their own, a sibling of the net's driver
# where the net above has room, so that they keep their level in the
# tree. It alone feeds the wire to the macro and is sized here against
# the register mean as it now stands, within the tree cells, so that
# the ECO stage keeps a size on either side to steer it on the
# extracted wires without moving any other load.
proc macro_driver {iterms wanted} {
  set net    [[lindex $iterms 0] getNet]
  set driver [driver_of $net]
  if {[llength [input_pins $net]] > [llength $iterms] || ![is_buffer [$driver getInst]]} {
    set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
    lassign [pin_point $driver] x y
    insert_buffer -buffer_cell [lindex $::tree_cells 1] -load_pins $pins \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clock_macro_driver -net_name clock_macro_net
    set added [[driver_of [[lindex $iterms 0] getNet]] getInst]
    if {[is_buffer [$driver getInst]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[llength [input_pins $parent]] < $::clock_fanout} {
        [$added findITerm A] disconnect
        [$added findITerm A] connect $parent
      }
    }
    set driver [$added findITerm X]
  }
  set inst [$driver getInst]
  set best {}
  foreach cell $::tree_cells {
    $inst swapMaster [$::db findMaster $cell]
    estimate_parasitics -placement
    set early [expr {$::register_mean - [mean_arrival $iterms]}]
    set miss  [expr {abs($early - $wanted)}]
    if {$best eq {} || $miss < $best_miss} {
      set best      $cell
      set best_miss $miss
    }
  }
  $inst swapMaster [$::db findMaster $best]
  estimate_parasitics -placement

  # Sizes alone left the macros 0.21 to 0.32 ns early on this estimate,
  # and five of seven 0.30 to 0.34 ns early after routing, so the rest
  # of the delay wanted comes from a chain in front of the pins.
  set early [expr {$::register_mean - [mean_arrival $iterms]}]
  if {$early > $wanted + $::balance_tolerance} {
    delay_chain $iterms [expr {$early - $wanted}] [expr {$early - $wanted + $::balance_tolerance}] clock_macro
  }
  return [list $inst [expr {$::register_mean - [mean_arrival $iterms]}]]
}

set register_mean [mean_arrival [concat {*}[lmap quadrant $quadrants {set registers($quadrant)}]]]
foreach inst [array names macro_pins] {
  if {[lsearch -exact $early_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  array unset group
  foreach iterm $macro_pins($inst) {
    lappend group([[$iterm getNet] getName]) $iterm
  }
  foreach name [array names group] {
    lassign [macro_driver $group($name) [expr {$macro_early + [early_shift [[$inst getMaster] getName]]}]] \
      driver early
    puts [format "Clock macro driver: %s %s on %s (%s), %.3f ns early" [$inst getName] \
      [join [lmap iterm $group($name) {[$iterm getMTerm] getName}] ,] [$driver getName] \
      [[$driver getMaster] getName] $early]
  }
}

report_clock_balance
unset_case_analysis [get_ports scan_mode]
detailed_placement

# ==================================================================
# Trunk rule
# ==================================================================
# Every net between the port and the quadrant trees, balancing buffers
# included, is routed at double width and spacing.
proc trunk_walk {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] getName] eq $::trunk_cell
        || [string match clock_*_balance_buffer* [$inst getName]])} {
      set output [[$inst findITerm X] getNet]
      lappend found $output
      set found [concat $found [trunk_walk $output]]
    }
  }
  return $found
}

create_ndr -name $trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set ruled 0
foreach net [concat [list $port_net] [trunk_walk $port_net]] {
  if {[lsearch -exact $tree_nets [$net getName]] < 0} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr ruled
  }
}
puts "Clock trunk: $ruled nets at double width and spacing"

# ==================================================================
# Timing repair behind the tree
# ==================================================================
# Port budgets count from the mean arrival of the tree, so the
# constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
detailed_placement

repair_hold $hold_margin
detailed_placement
check_placement
save_stage cts

# ==================================================================
# Reports
# ==================================================================
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/cts_hold.rpt
