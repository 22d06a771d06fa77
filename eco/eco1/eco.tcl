# ------------------------------------------------------------------
# eco.tcl    Functional ECO on a routed block database
# ------------------------------------------------------------------

set eco_stage        $::env(ECO_STAGE)
set clock_tree_built 1
if {$eco_stage eq "route"} {
  set both_corners 1
}
set from_stage       [expr {$eco_stage eq "route" ? "start" : "eco1_route"}]
source [file join [file dirname [info script]] .. .. flow design.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer
set start_time [clock seconds]

# ==================================================================
# Helpers
# ==================================================================
proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Master, place and orientation of every cell but the fill
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The pins of each net with the master and place of each cell, to find
# the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Counts of a list of cells by master, as "master count" lines
proc by_master {names} {
  set counts {}
  foreach name $names {
    dict incr counts [lindex $name 1]
  }
  return [lsort -stride 2 $counts]
}

# ==================================================================
# Stage: patch, place, clock, scan and route
# ==================================================================
if {$eco_stage eq "route"} {
  set cells_before [cell_states]
  set pins_before  [net_pins]
  global_route -start_incremental

  # Fill comes out for the whole edit and goes back where no new cell
  # stands; the fill cells that a new cell displaces are listed.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO fill: [llength $fillers] fill cells taken out"

  # ----------------------------------------------------------------
  # Netlist patch
  # ----------------------------------------------------------------
  set added_cells {}
  set new_flops {}
  set rewired_nets {}

  proc place_at {inst spot} {
    $inst setLocation [expr {round([lindex $spot 0] * $::units)}] [expr {round([lindex $spot 1] * $::units)}]
    $inst setPlacementStatus PLACED
  }

  proc eco_net {name} {
    odb::dbNet_create $::block $name
  }

  proc eco_cell {name master spot pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "ECO: cell $name could not be made"
    }
    if {[llength $spot] == 2} {
      place_at $inst $spot
    }
    foreach {pin net} $pins {
      connect $inst $pin [find_net $net]
    }
    lappend ::added_cells [list $name $master]
    return $inst
  }

  proc eco_flop {name master spot pins gate} {
    eco_cell $name $master $spot $pins
    lappend ::new_flops [list $name $gate $spot]
  }

  proc eco_rewire {name pin net} {
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    connect $inst $pin [find_net $net]
    if {$old ne "NULL"} {
      lappend ::rewired_nets [$old getName]
    }
  }

  source $results/patch.tcl
  puts "ECO patch: [llength $added_cells] cells added, [llength $rewired_nets] pins rewired"

  # ----------------------------------------------------------------
  # Sweep of dead gates
  # ----------------------------------------------------------------
  # From each net that lost a load, a driver left with no load goes,
  # and the nets before it are looked at in turn.
  set removed_cells {}
  proc sweep {queue} {
    while {[llength $queue] > 0} {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net [$::block findNet $name]
      if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} {
        continue
      }
      set inst [driver $net]
      if {$inst eq "NULL" || [regexp $::eco_keep_masters [[$inst getMaster] getName]]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend queue {*}$inputs
    }
  }
  sweep $rewired_nets
  puts "ECO sweep: [llength $removed_cells] dead cells taken out"
  foreach {master count} [by_master $removed_cells] {
    puts "ECO sweep: removed $count $master"
  }

  # ----------------------------------------------------------------
  # Clocks of the new flops
  # ----------------------------------------------------------------
  # Each new flop takes the clock that synthesis gave it (review F1): a
  # gated clock from its gate or one of the gate's copies. Existing
  # copies with room are tried first; where the added load moves their
  # sinks by more than eco_clock_shift, the group gets a copy of its own
  # on the parent clock net of the nearest copy (review F3).
  proc gate_copies {gate} {
    set copies {}
    set length [string length $gate]
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {$name eq $gate || ([string equal -length $length $gate $name]
          && [regexp {^_copy\d+$} [string range $name $length end]])} {
        lappend copies $inst
      }
    }
    return $copies
  }

  proc sinks_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $pins
  }

  proc arrivals {pins} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    return $values
  }

  proc largest_shift {before after} {
    set worst 0.0
    foreach a $before b $after {
      set worst [expr {max($worst, abs($b - $a))}]
    }
    return $worst
  }

  # Quadrant branch of a clock net, found up the tree, as the scan
  # chains name it
  proc clock_domain {net {level 0}} {
    if {$net eq "NULL" || $level > 40} {
      return {}
    }
    if {[regexp {clock_(sw|se|nw|ne)_} [$net getName] -> quadrant]} {
      return clk_$quadrant
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    foreach pin {A CLK A1 A0} {
      set input [$source findITerm $pin]
      if {$input ne "NULL"} {
        set found [clock_domain [$input getNet] [expr {$level + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
    return {}
  }

  # Whether a clock net lies behind a clock gate
  proc behind_gate {net} {
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
      set source [driver $net]
      if {$source eq "NULL"} {
        return 0
      }
      if {[$source findITerm GCLK] ne "NULL"} {
        return 1
      }
      set input [$source findITerm A]
      if {$input eq "NULL"} {
        return 0
      }
      set net [$input getNet]
    }
    return 0
  }

  # Every start cell is locked, so only the new cells find sites.
  proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  legalize

  set new_gates {}
  set flop_domains {}
  set used_parents {}
  set groups {}
  foreach flop $new_flops {
    dict lappend groups [lindex $flop 1] $flop
  }
  estimate_parasitics -placement
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] ne ""} {
      lappend register_pins $pin
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}[arrivals $register_pins]] / [llength $register_pins]}]
  puts [format "ECO clock: register mean %.3f ns over %d clock pins" $register_mean [llength $register_pins]]
  dict for {gate members} $groups {
    set spot {0 0}
    set flop_pins {}
    foreach member $members {
      set place [centre [find_inst [lindex $member 0]]]
      set spot [list [expr {[lindex $spot 0] + [lindex $place 0] / [llength $members]}] \
                     [expr {[lindex $spot 1] + [lindex $place 1] / [llength $members]}]]
      lappend flop_pins [get_pins [lindex $member 0]/CLK]
    }
    set copies [lsort -command [list apply {{spot a b} {
      expr {[distance [centre $a] $spot] < [distance [centre $b] $spot] ? -1 : 1}
    }} $spot] [gate_copies $gate]]
    if {[llength $copies] == 0} {
      error "ECO: no gate $gate for [llength $members] new flops"
    }
    set chosen {}
    foreach copy $copies {
      set gated [[$copy findITerm GCLK] getNet]
      if {[loads $gated] + [llength $members] > $eco_fanout} {
        continue
      }
      set pins [sinks_of $gated]
      set before [arrivals $pins]
      foreach member $members {
        connect [find_inst [lindex $member 0]] CLK $gated
      }
      estimate_parasitics -placement
      set shift [largest_shift $before [arrivals $pins]]
      puts [format "ECO clock: %d flops on %s move its %d sinks by %.1f ps" [llength $members] [$copy getName] \
        [llength $pins] [expr {$shift * 1000}]]
      if {$shift <= $eco_clock_shift_aim} {
        set chosen $copy
        break
      }
      foreach member $members {
        [[find_inst [lindex $member 0]] findITerm CLK] disconnect
      }
      estimate_parasitics -placement
      break
    }
    if {$chosen eq {}} {
      # A copy of the nearest gate with the copy's enable and test
      # enable. Its clock is taken from the tree net, among the parents
      # of the gate's copies and the tree nets near the group that have
      # room, whose existing sinks the copy's load moves least; the copy
      # stands by that net's driver.
      set model [lindex $copies 0]
      set name "[$model getName]_${eco_prefix}copy"
      set copy [odb::dbInst_create $block [$model getMaster] $name]
      connect $copy GATE [[$model findITerm GATE] getNet]
      connect $copy SCE [[$model findITerm SCE] getNet]
      # The copy stands by the driver of its tree net, so that the
      # existing sinks see only its pin; a clock buffer by the flops
      # carries its output to them. Placed half way, a copy moved the
      # sinks of its net by 46 ps after routing where the estimate gave
      # 16 ps.
      set stem [string map {. _ \\ {} [ _ ] _ $ _} $gate]
      set gated [odb::dbNet_create $block "${eco_prefix}${stem}_gated"]
      connect $copy GCLK $gated
      set buffer_name "[$model getName]_${eco_prefix}buffer"
      set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] $buffer_name]
      place_at $buffer $spot
      connect $buffer A $gated
      set leaf [odb::dbNet_create $block "${eco_prefix}${stem}_clock"]
      connect $buffer X $leaf
      foreach member $members {
        connect [find_inst [lindex $member 0]] CLK $leaf
      }
      set candidates {}
      foreach other $copies {
        set net [[$other findITerm CLK] getNet]
        if {[lsearch -exact $candidates $net] < 0 && [clock_domain $net] eq [clock_domain [[$model findITerm CLK] getNet]]} {
          lappend candidates $net
        }
      }
      # Tree nets of the model's quadrant only, so that the new flops
      # can join the chains around them without a lockup latch
      set quadrant [clock_domain [[$model findITerm CLK] getNet]]
      set nearby {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [lsearch -exact $candidates $net] >= 0} {
          continue
        }
        set source [driver $net]
        if {$source eq "NULL" || [lsearch -exact $tree_cells [[$source getMaster] getName]] < 0} {
          continue
        }
        set gap [distance [centre $source] $spot]
        if {$gap <= $eco_clock_reach && [clock_domain $net] eq $quadrant && ![behind_gate $net]} {
          lappend nearby [list $net $gap]
        }
      }
      foreach entry [lsort -real -index 1 $nearby] {
        lappend candidates [lindex $entry 0]
      }
      # Each net is tried with the copy by its flops and half way to the
      # net's driver. Of the tries that move the existing sinks by no
      # more than eco_clock_shift, the one whose flops come nearest the
      # register mean is kept.
      set best {}
      foreach net [lrange $candidates 0 [expr {$eco_clock_tries - 1}]] {
        if {[loads $net] >= $eco_fanout || [driver $net] eq "NULL"} {
          continue
        }
        if {[lsearch -exact $eco_clock_drivers [[[driver $net] getMaster] getName]] < 0
            || [lsearch -exact $used_parents [$net getName]] >= 0} {
          continue
        }
        set pins [sinks_of $net]
        set before [arrivals $pins]
        foreach place [list [centre [driver $net]]] {
          place_at $copy $place
          connect $copy CLK $net
          estimate_parasitics -placement
          set shift [largest_shift $before [arrivals $pins]]
          set values [arrivals $flop_pins]
          set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
          puts [format "ECO clock: new gate %s on %s at %.0f %.0f moves its %d sinks by %.1f ps, flops at %.3f ns" \
            $name [$net getName] {*}$place [llength $pins] [expr {$shift * 1000}] $arrival]
          [$copy findITerm CLK] disconnect
          set cost [expr {abs($arrival - $register_mean) + ($shift > $eco_clock_shift_aim ? 100.0 : 0.0)}]
          if {$best eq {} || $cost < [lindex $best 3]} {
            set best [list $net $place $shift $cost $arrival]
          }
        }
      }
      if {$best eq {}} {
        error "ECO: no clock net with room near $gate"
      }
      lassign $best parent place shift cost arrival
      lappend used_parents [$parent getName]
      place_at $copy $place
      connect $copy CLK $parent
      estimate_parasitics -placement
      puts [format "ECO clock: new gate %s on %s for %d flops, sinks moved by %.1f ps, flops at %.3f ns" $name \
        [$parent getName] [llength $members] [expr {$shift * 1000}] $arrival]
      lappend added_cells [list $name [[$model getMaster] getName]]
      lappend added_cells [list $buffer_name $eco_clock_buffer]
      lappend new_gates $name
      set chosen $copy
    }
    # The quadrant of the clock, as the scan chains name it
    set domain [clock_domain [[$chosen findITerm CLK] getNet]]
    if {$domain eq {}} {
      error "ECO: no quadrant above the clock of [$chosen getName]"
    }
    foreach member $members {
      lappend flop_domains [list [lindex $member 0] $domain]
    }
  }

  # ----------------------------------------------------------------
  # Scan enable of the new flops
  # ----------------------------------------------------------------
  foreach flop $new_flops {
    set inst [find_inst [lindex $flop 0]]
    set spot [lindex $flop 2]
    set best {}
    foreach other [$block getInsts] {
      set iterm [$other findITerm SCE]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $other eq $inst} {
        continue
      }
      set net [$iterm getNet]
      if {[loads $net] >= $eco_fanout} {
        continue
      }
      set gap [distance [centre $other] $spot]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
    if {$best eq {}} {
      error "ECO: no scan enable net with room for [lindex $flop 0]"
    }
    connect $inst SCE [lindex $best 0]
  }

  # ----------------------------------------------------------------
  # Placement
  # ----------------------------------------------------------------
  legalize
  set locked [dict size $cells_before]
  set moved 0
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 3]} {
      puts "ECO placement: moved $name"
      incr moved
    }
  }
  puts "ECO placement: $locked start cells locked, $moved moved"
  if {$moved > 0} {
    error "ECO: $moved start cells moved"
  }
  save_stage eco1_place

  # ----------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------
  # The new flops enter the nearest chains, and border flops move
  # between neighbouring chains until the chains are within one flop
  # (review F2); only scan nets change.
  set handle [open $results/new_flops.txt w]
  foreach entry $flop_domains {
    puts $handle [join $entry " "]
  }
  close $handle
  exec python3 [file join [file dirname [info script]] .. .. scripts scan_eco.py] $results/eco1_place.def \
    --lef $cell_lef --new $results/new_flops.txt --chains $eco_scan_chains --hop $eco_scan_hop \
    --tcl $results/scan_edits.tcl --report $results/scan_edits.txt >@ stdout 2>@ stderr

  proc scan_input {inst} {
    foreach pin {SCD D} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [string match sg13g2_s* [[$inst getMaster] getName]] == ($pin eq "SCD")} {
        return $iterm
      }
    }
    error "ECO: no scan input on [$inst getName]"
  }

  proc eco_scan_insert {name before} {
    set inst [find_inst $name]
    set next [find_inst $before]
    set input [scan_input $next]
    set net [$input getNet]
    $input disconnect
    connect $inst SCD $net
    $input connect [[$inst findITerm Q] getNet]
  }

  set scan_freed {}
  proc eco_scan_move {name successor before} {
    set inst [find_inst $name]
    set follower [scan_input [find_inst $successor]]
    set own [scan_input $inst]
    set net [$own getNet]
    lappend ::scan_freed [[$follower getNet] getName]
    $own disconnect
    $follower disconnect
    $follower connect $net
    eco_scan_insert $name $before
  }

  source $results/scan_edits.tcl
  # A delay cell that fed a moved flop is left without a load.
  set before_scan [llength $removed_cells]
  sweep $scan_freed
  puts "ECO scan: [expr {[llength $removed_cells] - $before_scan}] cells left without a load taken out"

  # ----------------------------------------------------------------
  # Incremental route
  # ----------------------------------------------------------------
  # A tree net that only gained a gate copy keeps its wires, and the
  # router adds the new branch: routed afresh, such a net came back with
  # up to 20 fF more and moved its sinks by 45 ps.
  set touched 0
  set kept_wires 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[lsearch -exact $used_parents $name] >= 0} {
        incr kept_wires
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO route: $touched nets routed again, $kept_wires tree nets keep their wires"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/eco1_route_drc.rpt

  set handle [open $results/eco1_changes.txt w]
  foreach entry $added_cells {
    puts $handle [list added {*}$entry]
  }
  foreach entry $removed_cells {
    puts $handle [list removed {*}$entry]
  }
  foreach entry $fillers {
    puts $handle [list filler {*}$entry]
  }
  close $handle
  save_stage eco1_route
  puts "ECO route stage: [expr {[clock seconds] - $start_time}] s"
}

# ==================================================================
# Stage: repair in the changed cones, fill and save
# ==================================================================
if {$eco_stage eq "repair"} {
  # Every mode at both corners, each corner on the extraction of the
  # routed ECO scaled as sign-off scales it
  set libraries(slow) [list $cell_lib]
  set libraries(fast) [list $fast_cell_lib]
  foreach master $sram_masters {
    lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
    lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_${fast_sram_corner}.lib
  }
  foreach library $libraries(fast) {
    read_liberty $library
  }
  set constraints_dir [file dirname $sdc_file]
  foreach corner {slow fast} {
    read_spef -name routed_$corner $results/eco1_route_rcx_$corner.spef
  }
  foreach mode $eco_modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef routed_$corner
    }
    read_sdc [file join $constraints_dir $mode.sdc]
    set_propagated_clock [all_clocks]
  }

  proc report_scenes {title} {
    set missed 0
    foreach mode $::eco_modes {
      foreach corner {slow fast} {
        set scene ${mode}_$corner
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        with_output_to_variable text {
          report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
        }
        set pins [regexp -all -line {\(VIOLATED\)} $text]
        puts [format "%s: %-8s %-5s setup %8.4f  hold %8.4f  limits missed %d" $title $mode $corner $setup $hold $pins]
        if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $pins > 0} {
          incr missed
        }
      }
    }
    puts "$title: $missed of [expr {2 * [llength $::eco_modes]}] scenes under the ECO's margins"
    return $missed
  }

  # Cells of the start and of the first stage, from its record
  set added {}
  set fillers {}
  set handle [open $results/eco1_changes.txt]
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      added  { dict set added [lindex $line 1] [lindex $line 2] }
      filler { lappend fillers [lrange $line 1 end] }
    }
  }
  close $handle
  set cells_before [cell_states]
  set pins_before  [net_pins]

  set missed [report_scenes "Before repair"]
  report_check_types -scenes func_slow -max_slew -max_capacitance -max_fanout -violators
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  }
  puts $paths

  # ----------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------
  # Cells of the start keep their masters and places: repair buffers
  # and sizes the new cells, and sizes cells of the changed cones only
  # where eco_resize names them. The new cells are set free.
  global_route -start_incremental
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![is_filler $inst]} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  # Loads that the new cones put on existing nets, and the new nets'
  # own wires, are buffered where they pass a slew, load or fanout limit.
  repair_design -slew_margin 0 -cap_margin 0
  set missed [report_scenes "Design rules"]
  for {set round 0} {$round < $eco_repair_rounds && $missed > 0} {incr round} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    set_dont_use $plain_buffers
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
    unset_dont_use $plain_buffers
    set missed [report_scenes "Repair round $round"]
  }
  unset_dont_touch [get_cells $kept]

  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![is_filler $inst]} {
      lappend new_cells [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  puts "ECO repair: [llength $new_cells] cells added"

  # ----------------------------------------------------------------
  # Placement and incremental route
  # ----------------------------------------------------------------
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO repair: $touched nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/eco_drc.rpt

  # Antennas on the rerouted nets
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "ECO antenna round $round: $violations nets"
    if {$violations == 0} {
      break
    }
    set pins_before [net_pins]
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name pins} [net_pins] {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $results/eco_drc.rpt
  }

  # ----------------------------------------------------------------
  # Fill
  # ----------------------------------------------------------------
  # The start's fill goes back, same name and place, wherever no new
  # cell stands; the gaps left are filled anew.
  # Every placed cell by row and by 10 um bucket, to find a clash
  set bucket [expr {10 * $units}]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    for {set key [expr {[$box xMin] / $bucket}]} {$key <= [$box xMax] / $bucket} {incr key} {
      dict lappend occupied [list [$box yMin] $key] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set restored 0
  set displaced {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set width  [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set clash 0
    for {set key [expr {$x / $bucket}]} {$key <= ($x + $width) / $bucket && !$clash} {incr key} {
      foreach row [list $y] {
        if {![dict exists $occupied [list $row $key]]} {
          continue
        }
        foreach box [dict get $occupied [list $row $key]] {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set clash 1
            break
          }
        }
      }
    }
    if {$clash} {
      lappend displaced [list $name $master]
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "ECO fill: $restored fill cells put back, [llength $displaced] displaced by new cells"
  set fill_before [llength [lsearch -all [lmap inst [$block getInsts] {is_filler $inst}] 1]]
  filler_placement $fill_cells
  set fill_after [llength [lsearch -all [lmap inst [$block getInsts] {is_filler $inst}] 1]]
  puts "ECO fill: [expr {$fill_after - $fill_before}] new fill cells in the gaps"
  global_connect
  check_placement
  set antenna_nets [check_antennas -report_file $results/eco_antenna.rpt]
  save_stage eco

  # ----------------------------------------------------------------
  # Record
  # ----------------------------------------------------------------
  set handle [open $results/eco_cells.txt w]
  set start_cells [cell_states]
  foreach entry $new_cells {
    puts $handle [list repair {*}$entry]
  }
  foreach entry $displaced {
    puts $handle [list displaced {*}$entry]
  }
  close $handle
  foreach {master count} [by_master $new_cells] {
    puts "ECO repair: added $count $master"
  }

  set report [open $results/eco_drc.rpt]
  set drc_text [read $report]
  close $report
  puts "ECO route: [regexp -all -line {^\s*violation type} $drc_text] router violations, $antenna_nets antenna nets"
  if {[string trim $drc_text] ne "" || $antenna_nets > 0} {
    error "ECO route left violations; see $results/eco_drc.rpt and $results/eco_antenna.rpt"
  }

  # Extraction drops the router's patches, so it follows the save.
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
  report_design_area
  puts "ECO repair stage: [expr {[clock seconds] - $start_time}] s"
}
