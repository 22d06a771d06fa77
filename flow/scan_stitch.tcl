# ------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ------------------------------------------------------------------

# Sourced by place.tcl on the loaded block after global placement, and
# again after the last legalization; a second run replaces the chains
# and lockup latches of the first.

set scan_chains       16
set scan_in_port      scan_in
set scan_out_gates    u_scan_gate.*
set scan_hop_limit    150.0
# Chains are stitched to hops this much shorter than the limit, since
# the clock tree's and the router's repairs move flops after the stitch.
# On revision G's grade two flops of a 140 um hop moved 31 and 37 um
# apart, and the routed hop came to 174.7 um.
set scan_move_margin  40.0
set lockup_cell       sg13g2_dllrq_1
set tie_high_cell     sg13g2_tiehi
set tie_high_port     L_HI
set sync_pattern      {(^|\.)u_[^.]*sync[^.]*\.}
set grid_step         20.0
set neighbours        10
set scan_hold_band    20.0
set hop_limit         [expr {int(($scan_hop_limit - $scan_move_margin) * [[ord::get_db_block] getDbUnitsPerMicron])}]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Helpers
# ==================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# A clock is traced back through buffers, inverters and clock gates to
# a port or to the first cell with more than one clock input (a mux).
# The gate nearest that root, if any, is left in traced_gate.
proc clock_root {net} {
  set ::traced_gate {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list net [$net getName]]
    }
    set inst [$driver getInst]
    set gate [$inst findITerm GCLK]
    if {$gate ne "NULL" && [$gate isOutputSignal]} {
      set ::traced_gate $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list cell [$inst getName]]
  }
}

# Source of a net through buffers and inverters: a port or the first
# other cell
proc net_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if {[llength $inputs] == 1 && [regexp {buf|dly|inv} [[$inst getMaster] getName]] && [[lindex $inputs 0] getNet] ne "NULL"} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list cell [$inst getName]]
  }
}

proc distance {a b} {
  global x y
  return [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Grid buckets for the neighbour searches of one group
proc fill_grid {ids} {
  global x y grid grid_cell
  array unset grid
  foreach id $ids {
    lappend grid([expr {$x($id) / $grid_cell}],[expr {$y($id) / $grid_cell}]) $id
  }
}

proc ring_cells {column row radius} {
  if {$radius == 0} {
    return [list $column,$row]
  }
  set cells {}
  for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
    lappend cells $i,[expr {$row - $radius}] $i,[expr {$row + $radius}]
  }
  for {set j [expr {$row - $radius + 1}]} {$j < $row + $radius} {incr j} {
    lappend cells [expr {$column - $radius}],$j [expr {$column + $radius}],$j
  }
  return $cells
}

# Nearest free point, ring by ring; a ring further out cannot hold a
# point closer than its inner edge.
proc nearest_free {from limit} {
  global x y grid grid_cell used
  set column [expr {$x($from) / $grid_cell}]
  set row    [expr {$y($from) / $grid_cell}]
  set best   {}
  set best_distance 0
  for {set radius 0} {$radius <= $limit} {incr radius} {
    foreach cell [ring_cells $column $row $radius] {
      if {![info exists grid($cell)]} {
        continue
      }
      set kept {}
      foreach id $grid($cell) {
        if {[info exists used($id)]} {
          continue
        }
        lappend kept $id
        set d [distance $from $id]
        if {$best eq "" || $d < $best_distance} {
          set best $id
          set best_distance $d
        }
      }
      set grid($cell) $kept
    }
    if {$best ne "" && $best_distance <= $radius * $grid_cell} {
      break
    }
  }
  return $best
}

proc neighbour_list {id count} {
  global x y grid grid_cell
  set column [expr {$x($id) / $grid_cell}]
  set row    [expr {$y($id) / $grid_cell}]
  set found {}
  for {set radius 0} {$radius <= 3 || [llength $found] < $count} {incr radius} {
    foreach cell [ring_cells $column $row $radius] {
      if {[info exists grid($cell)]} {
        foreach other $grid($cell) {
          if {$other != $id} {
            lappend found [list $other [distance $id $other]]
          }
        }
      }
    }
    if {$radius > 200} {
      break
    }
  }
  set nearest {}
  foreach pair [lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]] {
    lappend nearest [lindex $pair 0]
  }
  return $nearest
}

# Open path through one group, from the flop nearest a start point,
# along a spanning tree of the group, then shortened by 2-opt and or-opt
# moves over the near neighbours of each point.
proc group_path {ids start_x start_y {end ""}} {
  global x y used position neighbours path near fixed_end
  fill_grid $ids
  array unset near
  foreach id $ids {
    set near($id) [neighbour_list $id $neighbours]
  }

  set x(start) $start_x
  set y(start) $start_y
  set limit [expr {[[[ord::get_db_block] getCoreArea] dx] / $::grid_cell + 2}]
  array unset used
  set fixed_end [expr {$end ne "" && [llength $ids] > 2}]
  if {$fixed_end} {
    set used($end) 1
  } else {
    set end {}
  }
  set first [nearest_free start $limit]
  if {$first eq ""} {
    error "scan path found no flop to start from"
  }

  fill_grid $ids
  spanning_tree $ids
  set path [tree_path $first $end]
  if {[llength $path] != [llength $ids]} {
    error "scan path holds [llength $path] of [llength $ids] flops"
  }
  set index 0
  foreach id $path {
    set position($id) $index
    incr index
  }

  set improved 1
  while {$improved} {
    set improved [expr {[two_opt_pass] + [or_opt_pass]}]
  }
  long_hop_pass
  return $path
}

# Spanning tree of one group: the shortest near-neighbour edges that
# join two pieces, then, while pieces are left apart, the shortest link
# from the smallest piece to any other
proc spanning_tree {ids} {
  global near parent tree x y grid grid_cell
  array unset parent
  array unset tree
  set edges {}
  foreach id $ids {
    set parent($id) $id
    set tree($id) {}
    foreach other $near($id) {
      lappend edges [list [distance $id $other] $id $other]
    }
  }
  set pieces [llength $ids]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge length a b
    set root_a [root_of $a]
    set root_b [root_of $b]
    if {$root_a != $root_b} {
      set parent($root_a) $root_b
      lappend tree($a) $b
      lappend tree($b) $a
      incr pieces -1
    }
  }

  set reach [expr {[[[ord::get_db_block] getCoreArea] dx] / $grid_cell + 2}]
  while {$pieces > 1} {
    array unset piece
    foreach id $ids {
      lappend piece([root_of $id]) $id
    }
    set smallest {}
    foreach key [array names piece] {
      if {$smallest eq "" || [llength $piece($key)] < [llength $piece($smallest)]} {
        set smallest $key
      }
    }
    set best {}
    set best_length -1
    foreach id $piece($smallest) {
      set column [expr {$x($id) / $grid_cell}]
      set row    [expr {$y($id) / $grid_cell}]
      for {set radius 0} {$radius <= $reach} {incr radius} {
        if {$best_length >= 0 && ($radius - 1) * $grid_cell > $best_length} {
          break
        }
        foreach cell [ring_cells $column $row $radius] {
          if {![info exists grid($cell)]} {
            continue
          }
          foreach other $grid($cell) {
            if {[root_of $other] == $smallest} {
              continue
            }
            set length [distance $id $other]
            if {$best_length < 0 || $length < $best_length} {
              set best_length $length
              set best [list $id $other]
            }
          }
        }
      }
    }
    lassign $best a b
    set parent($smallest) [root_of $b]
    lappend tree($a) $b
    lappend tree($b) $a
    incr pieces -1
  }
}

# Path through the tree from start to end (or to anywhere near start).
# The flops on the tree path between the two are passed in order; the
# branch hanging from each is walked out and back, taking a flop on
# the way out at even depths and on the way back at odd depths. No hop
# then spans more than three tree edges.
proc tree_path {start end} {
  global tree
  set spine [list $start]
  if {$end ne "" && $end != $start} {
    set from($start) {}
    set queue [list $start]
    for {set i 0} {$i < [llength $queue]} {incr i} {
      set node [lindex $queue $i]
      foreach other $tree($node) {
        if {![info exists from($other)]} {
          set from($other) $node
          lappend queue $other
        }
      }
    }
    set spine {}
    for {set node $end} {$node ne ""} {set node $from($node)} {
      lappend spine $node
    }
    set spine [lreverse $spine]
  }
  foreach node $spine {
    set on_spine($node) 1
  }

  set path {}
  set last [expr {[llength $spine] - 1}]
  for {set k 0} {$k <= $last} {incr k} {
    set top [lindex $spine $k]
    array unset depth
    array unset children
    array unset cursor
    set depth($top) 0
    set queue [list $top]
    for {set i 0} {$i < [llength $queue]} {incr i} {
      set node [lindex $queue $i]
      set children($node) {}
      foreach other $tree($node) {
        if {[info exists depth($other)] || [info exists on_spine($other)]} {
          continue
        }
        set depth($other) [expr {$depth($node) + 1}]
        lappend children($node) $other
        lappend queue $other
      }
    }

    set walk [list $top]
    set stack [list $top]
    set cursor($top) 0
    while {[llength $stack] > 0} {
      set node [lindex $stack end]
      if {$cursor($node) < [llength $children($node)]} {
        set child [lindex $children($node) $cursor($node)]
        incr cursor($node)
        set cursor($child) 0
        lappend stack $child
        if {$depth($child) % 2 == 0} {
          lappend walk $child
        }
      } else {
        set stack [lreplace $stack[set stack {}] end end]
        if {$depth($node) % 2 == 1} {
          lappend walk $node
        }
      }
    }
    if {$k == $last && $last > 0} {
      set walk [lreverse $walk]
    }
    lappend path {*}$walk
  }
  return $path
}

# True when every pair of points given is within the hop limit
proc short_hops {args} {
  global hop_limit
  foreach {a b} $args {
    if {[distance $a $b] > $hop_limit} {
      return 0
    }
  }
  return 1
}

# A hop over the limit is removed by the 2-opt move, over the whole
# path, whose longer new hop is shortest, if that is within the limit.
proc long_hop_pass {} {
  global path hop_limit fixed_end
  set count [llength $path]
  for {set round 0} {$round < $count} {incr round} {
    set long -1
    for {set i 0} {$i < $count - 1} {incr i} {
      if {[edge $i] > $hop_limit} {
        set long $i
        break
      }
    }
    if {$long < 0} {
      return
    }
    set a [lindex $path $long]
    set b [lindex $path [expr {$long + 1}]]
    set best {}
    set best_hop [edge $long]
    for {set j 0} {$j < $count} {incr j} {
      if {($j >= $long - 1 && $j <= $long + 1) || ($fixed_end && $j == $count - 1)} {
        continue
      }
      if {$j > $long} {
        set hop [distance $a [lindex $path $j]]
        if {$j < $count - 1} {
          set hop [expr {max($hop, [distance $b [lindex $path [expr {$j + 1}]]])}]
        }
        set move [list [expr {$long + 1}] $j]
      } else {
        set hop [distance [lindex $path [expr {$j + 1}]] $b]
        if {$j >= 0} {
          set hop [expr {max($hop, [distance [lindex $path $j] $a])}]
        }
        set move [list [expr {$j + 1}] $long]
      }
      if {$hop < $best_hop} {
        set best_hop $hop
        set best $move
      }
    }
    if {$best ne "" && $best_hop <= $hop_limit} {
      reverse_span {*}$best
    } elseif {![move_stretch $long]} {
      return
    }
  }
}

# The stretch between a long hop and the next long hop (or the end) is
# taken out and put between two points elsewhere, either way round.
proc move_stretch {long} {
  global path hop_limit fixed_end
  set count [llength $path]
  set first [expr {$long + 1}]
  set last  $first
  while {$last < $count - 1 && [edge $last] <= $hop_limit} {
    incr last
  }
  set closing 0
  if {$last < $count - 1} {
    set closing [distance [lindex $path $long] [lindex $path [expr {$last + 1}]]]
  }
  if {$closing > $hop_limit || ($fixed_end && $last == $count - 1)} {
    return 0
  }
  set head [lindex $path $first]
  set tail [lindex $path $last]
  set best {}
  set best_hop [expr {$hop_limit + 1}]
  for {set k 0} {$k < $count} {incr k} {
    if {($k >= $long && $k <= $last) || ($fixed_end && $k == $count - 1)} {
      continue
    }
    set left [lindex $path $k]
    set right [expr {$k + 1 < $count ? [lindex $path [expr {$k + 1}]] : ""}]
    foreach flip {0 1} {
      set near_end [expr {$flip ? $tail : $head}]
      set far_end  [expr {$flip ? $head : $tail}]
      set hop [distance $left $near_end]
      if {$right ne ""} {
        set hop [expr {max($hop, [distance $far_end $right])}]
      }
      if {$hop < $best_hop} {
        set best_hop $hop
        set best [list $k $flip]
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best k flip
  set stretch [lrange $path $first $last]
  if {$flip} {
    set stretch [lreverse $stretch]
  }
  set path [lreplace $path $first $last]
  if {$k > $last} {
    incr k [expr {$first - $last - 1}]
  }
  set path [linsert $path [expr {$k + 1}] {*}$stretch]
  renumber 0 [expr {$count - 1}]
  return 1
}

proc reverse_span {first second} {
  global path position fixed_end
  if {$first == 0 || ($fixed_end && $second == [llength $path] - 1)} {
    return 0
  }
  set segment [lreverse [lrange $path $first $second]]
  set path [lreplace $path $first $second {*}$segment]
  set index $first
  foreach id $segment {
    set position($id) $index
    incr index
  }
  return 1
}

proc renumber {first second} {
  global path position
  for {set index $first} {$index <= $second} {incr index} {
    set position([lindex $path $index]) $index
  }
}

# Edge length at index i of the path (i to i+1), 0 past either end
proc edge {i} {
  global path
  if {$i < 0 || $i >= [llength $path] - 1} {
    return 0
  }
  return [distance [lindex $path $i] [lindex $path [expr {$i + 1}]]]
}

proc two_opt_pass {} {
  global path position near
  set moves 0
  set last [expr {[llength $path] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path [expr {$i + 1}]]
    set ab [distance $a $b]
    set move {}
    foreach c $near($a) {
      if {[distance $a $c] >= $ab} {
        break
      }
      set j $position($c)
      if {$j > $i + 1} {
        set gain [expr {$ab - [distance $a $c]}]
        if {$j < $last} {
          set d [lindex $path [expr {$j + 1}]]
          set gain [expr {$gain + [distance $c $d] - [distance $b $d]}]
        }
        if {$gain > 0 && [short_hops $a $c] && ($j == $last || [short_hops $b $d])} {
          set move [list [expr {$i + 1}] $j]
          break
        }
      } elseif {$j < $i} {
        set e [lindex $path [expr {$j + 1}]]
        set gain [expr {$ab + [distance $c $e] - [distance $a $c] - [distance $e $b]}]
        if {$gain > 0 && [short_hops $a $c $e $b]} {
          set move [list [expr {$j + 1}] $i]
          break
        }
      }
    }
    if {$move eq ""} {
      foreach c $near($b) {
        if {[distance $b $c] >= $ab} {
          break
        }
        set j $position($c)
        if {$j > $i + 2} {
          set p [lindex $path [expr {$j - 1}]]
          set gain [expr {$ab + [distance $p $c] - [distance $a $p] - [distance $b $c]}]
          if {$gain > 0 && [short_hops $a $p $b $c]} {
            set move [list [expr {$i + 1}] [expr {$j - 1}]]
            break
          }
        } elseif {$j < $i && $j > 0} {
          set p [lindex $path [expr {$j - 1}]]
          set gain [expr {$ab + [distance $p $c] - [distance $p $a] - [distance $c $b]}]
          if {$gain > 0 && [short_hops $p $a $c $b]} {
            set move [list $j $i]
            break
          }
        }
      }
    }
    if {$move ne "" && [reverse_span {*}$move]} {
      incr moves
    }
  }
  return $moves
}

# Or-opt: a run of one to three points is moved between two neighbours
# elsewhere on the path, in either direction.
proc or_opt_pass {} {
  global path position near fixed_end
  set moves 0
  set count [llength $path]
  for {set length 1} {$length <= 3} {incr length} {
    for {set i 1} {$i + $length <= $count - $fixed_end} {incr i} {
      set first [lindex $path $i]
      set last  [lindex $path [expr {$i + $length - 1}]]
      set before [expr {$i - 1}]
      set after  [expr {$i + $length}]
      if {$before >= 0 && $after < $count} {
        if {![short_hops [lindex $path $before] [lindex $path $after]]} {
          continue
        }
        set removal [expr {[edge $before] + [edge [expr {$after - 1}]] \
          - [distance [lindex $path $before] [lindex $path $after]]}]
      } elseif {$before >= 0} {
        set removal [edge $before]
      } elseif {$after < $count} {
        set removal [edge [expr {$after - 1}]]
      } else {
        continue
      }
      set best {}
      set best_gain 0
      foreach end [list $first $last] {
        foreach c $near($end) {
          set j $position($c)
          if {$j >= $before && $j <= $after} {
            continue
          }
          # Insert between c and its successor, or c and its predecessor
          foreach k [list $j [expr {$j - 1}]] {
            if {$k < 0 || $k >= $count - $fixed_end || ($k >= $before && $k < $after)} {
              continue
            }
            set left  [expr {$k >= 0 ? [lindex $path $k] : ""}]
            set right [expr {$k + 1 < $count ? [lindex $path [expr {$k + 1}]] : ""}]
            if {$left eq "" && $right eq ""} {
              continue
            }
            set old [expr {$left ne "" && $right ne "" ? [distance $left $right] : 0}]
            foreach flip {0 1} {
              set head [expr {$flip ? $last : $first}]
              set tail [expr {$flip ? $first : $last}]
              set cost [expr {-$old}]
              if {$left ne ""} {
                set cost [expr {$cost + [distance $left $head]}]
              }
              if {$right ne ""} {
                set cost [expr {$cost + [distance $tail $right]}]
              }
              set gain [expr {$removal - $cost}]
              if {$gain > $best_gain && ($left eq "" || [short_hops $left $head])
                  && ($right eq "" || [short_hops $tail $right])} {
                set best_gain $gain
                set best [list $k $flip]
              }
            }
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best k flip
      set segment [lrange $path $i [expr {$i + $length - 1}]]
      if {$flip} {
        set segment [lreverse $segment]
      }
      set path [lreplace $path $i [expr {$i + $length - 1}]]
      if {$k > $i} {
        incr k -$length
      }
      set path [linsert $path [expr {$k + 1}] {*}$segment]
      renumber [expr {min($i, $k + 1)}] [expr {max($i + $length - 1, $k + $length)}]
      incr moves
    }
  }
  return $moves
}

# ==================================================================
# Lockup latches of an earlier stitch
# ==================================================================
# A second stitch on moved flops starts by taking out the old latches
# and their tie cells; their loads are stitched anew below.
set old_nets {}
set renamed 0
set old_latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq $lockup_cell} {
    lappend old_latches $inst
  }
}
foreach inst $old_latches {
  set output [[$inst findITerm Q] getNet]
  set tie_net [[$inst findITerm RESET_B] getNet]
  set tie [$block findInst [$inst getName]_tie]
  odb::dbInst_destroy $inst
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  if {$output ne "NULL"} {
    $output rename scan_old_[incr renamed]
    lappend old_nets $output
  }
}

# ==================================================================
# Scan flops and their clock branches
# ==================================================================
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set grid_cell [expr {int($grid_step * $dbu)}]

# A second stitch in the same session starts from empty tables
foreach table {x y root roots clock_gate branch members members_of sync gate_of sampled gap exit_toward} {
  array unset $table
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set id [llength $flops]
  lappend flops $inst
  set box [$inst getBBox]
  set x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
  set root($id) [clock_root $clock]
  set clock_gate($id) $traced_gate
  lappend roots($root($id)) $id
  set sync($id) [regexp $sync_pattern [$inst getName]]
}
if {[llength $flops] < $scan_chains} {
  error "[llength $flops] scan flops for $scan_chains chains"
}

# The root with the most flops is the core clock, whose tree splits by
# quadrant. Every other root must be a cell fed by one more port (the
# TAP clock mux), and its flops form a domain named after that port.
set core_root {}
foreach name [array names roots] {
  if {$core_root eq "" || [llength $roots($name)] > [llength $roots($core_root)]} {
    set core_root $name
  }
}
if {[lindex $core_root 0] ne "port"} {
  error "core clock does not come from a port: $core_root"
}
set core_port [lindex $core_root 1]

set groups {}
foreach name [array names roots] {
  if {$name eq $core_root} {
    continue
  }
  if {[lindex $name 0] ne "cell"} {
    error "[llength $roots($name)] scan flops on clock $name, neither the core clock nor a clock mux"
  }
  set mux [$block findInst [lindex $name 1]]
  set domain {}
  foreach iterm [input_iterms $mux] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $core_port} {
        set domain [$bterm getName]
      }
    }
  }
  if {$domain eq ""} {
    error "clock mux [lindex $name 1] has no port besides $core_port"
  }
  foreach id $roots($name) {
    set branch($id) $domain
  }
  lappend groups $domain
}

# A flop behind a clock gate hangs on the branch that feeds the gate,
# which is the quadrant of the gate and not always that of the flop.
set gated 0
set branch_gates {}
foreach id $roots($core_root) {
  set at_x $x($id)
  set at_y $y($id)
  if {$clock_gate($id) ne ""} {
    set box  [$clock_gate($id) getBBox]
    set at_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set at_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact $branch_gates $clock_gate($id)] < 0} {
      lappend branch_gates $clock_gate($id)
    }
    incr gated
  }
  set vertical   [expr {$at_y < $middle_y ? "s" : "n"}]
  set horizontal [expr {$at_x < $middle_x ? "w" : "e"}]
  set branch($id) ${core_port}_$vertical$horizontal
}
puts "Scan: $gated flops behind [llength $branch_gates] clock gates on the core clock take the branch of their gate"
lappend groups ${core_port}_se ${core_port}_ne ${core_port}_nw ${core_port}_sw

array set members {}
foreach id [array names branch] {
  lappend members($branch($id)) $id
}

# ==================================================================
# Parts and one path through them
# ==================================================================
# A part holds the flops of one branch that reach each other within the
# hop limit. Parts are walked one at a time, each from the point nearest
# the end of the last, so that a chain leaves a part only through a
# lockup latch: one to another branch, or one over a long hop.
proc root_of {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

proc split_group {ids} {
  global x y grid grid_cell parent hop_limit
  fill_grid $ids
  array unset parent
  foreach id $ids {
    set parent($id) $id
  }
  set reach [expr {$hop_limit / $grid_cell + 1}]
  foreach id $ids {
    set column [expr {$x($id) / $grid_cell}]
    set row    [expr {$y($id) / $grid_cell}]
    for {set radius 0} {$radius <= $reach} {incr radius} {
      foreach cell [ring_cells $column $row $radius] {
        if {![info exists grid($cell)]} {
          continue
        }
        foreach other $grid($cell) {
          if {[distance $id $other] <= $hop_limit} {
            set parent([root_of $id]) [root_of $other]
          }
        }
      }
    }
  }
  array set split {}
  foreach id $ids {
    lappend split([root_of $id]) $id
  }
  set found {}
  foreach key [array names split] {
    lappend found $split($key)
  }
  return $found
}

set parts {}
set core_parts {}
foreach group $groups {
  if {![info exists members($group)]} {
    continue
  }
  foreach part [split_group $members($group)] {
    if {[string match ${core_port}_* $group]} {
      lappend core_parts [llength $parts]
    }
    lappend parts $part
  }
}

# Parts are ordered by the distance between them, measured on one
# sample flop in each square of the coarse grid, through every order
# for a few parts and nearest first for more. Each walk ends on the
# flop nearest the next part.
proc samples {part} {
  global x y sample_cell
  array set taken {}
  foreach id $part {
    set key [expr {$x($id) / $sample_cell}],[expr {$y($id) / $sample_cell}]
    if {![info exists taken($key)]} {
      set taken($key) $id
    }
  }
  set found {}
  foreach key [array names taken] {
    lappend found $taken($key)
  }
  return $found
}

proc closest_pair {from to} {
  set best {}
  set best_distance -1
  foreach a $from {
    foreach b $to {
      set d [distance $a $b]
      if {$best_distance < 0 || $d < $best_distance} {
        set best_distance $d
        set best [list $a $b]
      }
    }
  }
  return [list $best_distance {*}$best]
}

proc best_order {done rest cost} {
  global gap best_cost best_sequence
  if {$best_cost >= 0 && $cost >= $best_cost} {
    return
  }
  if {[llength $rest] == 0} {
    set best_cost $cost
    set best_sequence $done
    return
  }
  foreach part $rest {
    best_order [concat $done $part] [lsearch -all -inline -not -exact $rest $part] \
      [expr {$cost + $gap([lindex $done end],$part)}]
  }
}

set sample_cell [expr {int(80.0 * $dbu)}]
set part_count [llength $parts]
for {set i 0} {$i < $part_count} {incr i} {
  set sampled($i) [samples [lindex $parts $i]]
}
for {set i 0} {$i < $part_count} {incr i} {
  for {set j 0} {$j < $part_count} {incr j} {
    if {$i < $j} {
      lassign [closest_pair $sampled($i) $sampled($j)] d a b
      set gap($i,$j) $d
      set gap($j,$i) $d
      set exit_toward($i,$j) $a
      set exit_toward($j,$i) $b
    }
  }
}

# Any part of the core clock may start the path, since every chain
# takes its direction from its own ports. Starting at the part nearest
# the ports cost one branch crossing of over 200 um across the sums
# macro. Beyond eight parts the order is built nearest first from that
# part. A path that began on the TAP's flops put scan_in[0] on the
# crossing bound from clk to tck, one clk period after its 3.75 ns
# budget, which the speed grade missed by 0.05 ns.
set best_cost -1
set best_sequence {}
if {$part_count <= 8} {
  foreach i $core_parts {
    set others {}
    for {set j 0} {$j < $part_count} {incr j} {
      if {$j != $i} {
        lappend others $j
      }
    }
    best_order $i $others 0
  }
} else {
  set x(origin) $middle_x
  set y(origin) [$core yMin]
  set first_part [lindex $core_parts 0]
  set first_distance -1
  foreach i $core_parts {
    lassign [closest_pair origin $sampled($i)] d
    if {$first_distance < 0 || $d < $first_distance} {
      set first_part $i
      set first_distance $d
    }
  }
  set others {}
  for {set i 0} {$i < $part_count} {incr i} {
    if {$i != $first_part} {
      lappend others $i
    }
  }
  set best_sequence $first_part
  while {[llength $others] > 0} {
    set from [lindex $best_sequence end]
    set next [lindex $others 0]
    foreach part $others {
      if {$gap($from,$part) < $gap($from,$next)} {
        set next $part
      }
    }
    lappend best_sequence $next
    set others [lsearch -all -inline -not -exact $others $next]
  }
}

# Nor may a part of another clock end it, for the same reason at the
# scan output: such parts at the end move in front of the last part of
# the core clock.
while {[lsearch -exact $core_parts [lindex $best_sequence end]] < 0} {
  set tail [lindex $best_sequence end]
  set rest [lrange $best_sequence 0 end-1]
  set at [llength $rest]
  while {$at > 0 && [lsearch -exact $core_parts [lindex $rest [expr {$at - 1}]]] < 0} {
    incr at -1
  }
  set best_sequence [linsert $rest [expr {$at - 1}] $tail]
}

# The first walk starts at the flop of its part furthest from where it
# leaves for the next part.
set first_part [lindex $best_sequence 0]
set start_flop [lindex $sampled($first_part) 0]
if {$part_count > 1} {
  set exit_flop $exit_toward($first_part,[lindex $best_sequence 1])
  foreach id $sampled($first_part) {
    if {[distance $id $exit_flop] > [distance $start_flop $exit_flop]} {
      set start_flop $id
    }
  }
}

set scan_path {}
set end_x $x($start_flop)
set end_y $y($start_flop)
for {set k 0} {$k < $part_count} {incr k} {
  set part_index [lindex $best_sequence $k]
  set part [lindex $parts $part_index]
  set end {}
  if {$k + 1 < $part_count} {
    set end $exit_toward($part_index,[lindex $best_sequence [expr {$k + 1}]])
  }
  set walk [group_path $part $end_x $end_y $end]
  lappend scan_path {*}$walk
  set end_x $x([lindex $walk end])
  set end_y $y([lindex $walk end])
  puts "Scan part: $branch([lindex $walk 0]), [llength $walk] flops,\
    from [[lindex $flops [lindex $walk 0]] getName] to [[lindex $flops [lindex $walk end]] getName]"
}

# ==================================================================
# Chains
# ==================================================================
set gates {}
foreach inst [$block getInsts] {
  if {[string match $scan_out_gates [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set gate_of([$bterm getName]) $inst
        }
      }
    }
  }
}

set total [llength $scan_path]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members_of($chain) [lrange $scan_path $first [expr {$first + $length - 1}]]
  incr first $length

  set in_term [$block findBTerm $scan_in_port\[$chain\]]
  set out_name [string map {in out} $scan_in_port]\[$chain\]
  if {$in_term eq "NULL" || ![info exists gate_of($out_name)]} {
    error "chain $chain has no port $scan_in_port\[$chain\] or no gate on $out_name"
  }
  set gate $gate_of($out_name)
  set gate_box [$gate getBBox]
  set pin_box  [$in_term getBBox]
  set in_x($chain)  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set in_y($chain)  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set out_x($chain) [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set out_y($chain) [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]

  # Direction: the end nearer the scan_in pins starts the chain
  set head [lindex $members_of($chain) 0]
  set tail [lindex $members_of($chain) end]
  set forward [expr {abs($x($head) - $in_x($chain)) + abs($y($head) - $in_y($chain)) \
                   + abs($x($tail) - $out_x($chain)) + abs($y($tail) - $out_y($chain))}]
  set backward [expr {abs($x($tail) - $in_x($chain)) + abs($y($tail) - $in_y($chain)) \
                    + abs($x($head) - $out_x($chain)) + abs($y($head) - $out_y($chain))}]
  if {$backward < $forward} {
    set members_of($chain) [lreverse $members_of($chain)]
  }

  # A synchronizer flop must not feed a lockup latch or a scan_out gate,
  # which would hang a second load on its first stage; the run of such
  # flops before each one is reversed behind the nearest other flop.
  set order $members_of($chain)
  set count [llength $order]
  for {set i 0} {$i < $count} {incr i} {
    set current [lindex $order $i]
    set boundary [expr {$i == $count - 1}]
    if {!$boundary} {
      set next [lindex $order [expr {$i + 1}]]
      set boundary [expr {$branch($current) ne $branch($next) || [distance $current $next] > $hop_limit}]
    }
    if {!$boundary || !$sync($current)} {
      continue
    }
    set j $i
    while {$j > 0 && $sync([lindex $order $j]) && $branch([lindex $order $j]) eq $branch($current)} {
      incr j -1
    }
    # A run that opens the chain takes the next flop of its branch from
    # further on as its head.
    if {$sync([lindex $order $j])} {
      set found -1
      for {set k [expr {$i + 1}]} {$k < $count} {incr k} {
        set candidate [lindex $order $k]
        if {!$sync($candidate) && $branch($candidate) eq $branch($current)} {
          set found $k
          break
        }
      }
      if {$found < 0} {
        error "chain $chain: no flop to stand behind synchronizer [[lindex $flops $current] getName]"
      }
      set order [linsert [lreplace $order $found $found] 0 [lindex $order $found]]
      incr i
    }
    set order [lreplace $order $j $i {*}[lreverse [lrange $order $j $i]]]
  }
  set members_of($chain) $order
}

# ==================================================================
# Stitching
# ==================================================================
set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster $tie_high_cell]
if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
  error "no cell $lockup_cell or $tie_high_cell"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_[string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set old_tie_nets $old_nets
set lockups 0
set report {}
set longest_hop 0
set longest_where {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
  set previous {}
  set chain_latches 0
  set chain_longest 0
  foreach id $members_of($chain) {
    set inst [lindex $flops $id]
    if {$previous ne "" && ($branch($previous) ne $branch($id) || [distance $previous $id] > $hop_limit)} {
      set source [lindex $flops $previous]
      set name   scan_lockup_$chain\_$chain_latches
      set latch  [odb::dbInst_create $block $lockup_master $name]
      set tie    [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm $tie_high_port] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      set source_box [$source getBBox]
      place_beside $latch [$source_box xMin] [$source_box yMin]
      place_beside $tie   [$source_box xMax] [$source_box yMin]
      set reason [expr {$branch($previous) ne $branch($id) ? "branch" : "long hop"}]
      lappend report "Scan lockup: $name in chain $chain, $reason, $branch($previous) to $branch($id),\
        [microns [distance $previous $id]] um from [$source getName] to [$inst getName]"
      incr chain_latches
      incr lockups
    } elseif {$previous ne ""} {
      set hop [distance $previous $id]
      if {$hop > $chain_longest} {
        set chain_longest $hop
      }
      if {$hop > $longest_hop} {
        set longest_hop $hop
        set longest_where "chain $chain, [[lindex $flops $previous] getName] to [$inst getName]"
      }
    }
    set scan_input [$inst findITerm SCD]
    set old [$scan_input getNet]
    if {$old ne "NULL" && [lsearch -exact $old_tie_nets $old] < 0} {
      lappend old_tie_nets $old
    }
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst Q]
    set previous $id
  }

  set gate [set gate_of([string map {in out} $scan_in_port]\[$chain\])]
  set chain_end {}
  foreach iterm [input_iterms $gate] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [lindex [net_source $input_net] 0] ne "port"} {
      set chain_end $iterm
    }
  }
  if {$chain_end eq ""} {
    error "scan_out gate [$gate getName] has no input apart from those of ports"
  }
  set old [$chain_end getNet]
  if {[lsearch -exact $old_tie_nets $old] < 0} {
    lappend old_tie_nets $old
  }
  $chain_end disconnect
  $chain_end connect $net
  set last [lindex $members_of($chain) end]
  lappend report "Scan chain $chain: [llength $members_of($chain)] flops, $chain_latches lockup latches,\
    longest hop [microns $chain_longest] um, ends on [[lindex $flops $last] getName]"
}

# Nets that lost every load go, with the tie cells, buffers and the
# inverter pairs of timing repair that drove only them
set queue $old_tie_nets
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists gone($net)]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  set gone($net) 1
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set inputs [input_iterms $inst]
  if {[llength $inputs] == 0} {
    odb::dbInst_destroy $inst
  } elseif {[llength $inputs] == 1 && [regexp {buf|dly|inv} [[$inst getMaster] getName]]} {
    set upstream [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} {
      lappend queue $upstream
    }
  }
}

global_connect

# ==================================================================
# Report
# ==================================================================
set lines $report
lappend lines "Scan: $scan_chains chains, [llength $flops] flops, $base to [expr {$base + ($extra > 0)}] a chain,\
  $lockups lockup latches, longest hop [microns $longest_hop] um ($longest_where)"
set handle [open $results/scan_stitch.rpt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

foreach line $lines {
  if {[regexp {longest hop ([0-9.]+) um} $line -> hop] && $hop > $scan_hop_limit} {
    error "scan hop of $hop um over the limit of $scan_hop_limit um: $line"
  }
}

# ==================================================================
# Flops held near the quadrant lines
# ==================================================================
# On a second stitch the flops are legal already, and those within the
# band of a quadrant line are held in place until the caller has
# legalized the new cells, so that none of them changes branch. Clock
# gates are held alike, since their flops take their branch.
set scan_held {}
if {[info exists scan_hold] && $scan_hold} {
  set band [expr {int($scan_hold_band * $dbu)}]
  foreach inst [concat $flops $branch_gates] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $middle_x) < $band || abs([$box xMax] - $middle_x) < $band
        || abs([$box yMin] - $middle_y) < $band || abs([$box yMax] - $middle_y) < $band} {
      $inst setPlacementStatus FIRM
      lappend scan_held $inst
    }
  }
}
