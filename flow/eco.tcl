# ------------------------------------------------------------------
# eco.tcl    Timing repair on the routed layout
# ------------------------------------------------------------------

set from_stage       route
set clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set constraints_dir [file dirname $sdc_file]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer
set start [clock seconds]

# ==================================================================
# Modes and corners
# ==================================================================
set libraries(slow) [list $cell_lib]
set libraries(fast) [list $fast_cell_lib]
foreach master $sram_masters {
  lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
  lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_${fast_sram_corner}.lib
}
foreach library $libraries(fast) {
  read_liberty $library
}

# A second read_sdc adds to the constraints already read instead of
# replacing them (shift inherits the functional TAP reset bound, and
# capture keeps shift's scan_en), so every mode gets constraints and
# scenes of its own. The repairs then see all eight scenes at once.
# Each corner reads OpenRCX's extraction with its capacitance scaled as
# sign-off scales it.
foreach corner {slow fast} {
  read_spef -name routed_$corner $results/route_rcx_$corner.spef
}
foreach mode $eco_modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef routed_$corner
  }
  read_sdc [file join $constraints_dir $mode.sdc]
  set_propagated_clock [all_clocks]
}

# ==================================================================
# Helpers
# ==================================================================
# Worst setup and hold slack and the design-rule misses of every scene;
# returns the count of scenes that miss a margin and the count of pins
# beyond a limit.
proc report_scenes {title} {
  set missed 0
  set limits 0
  foreach mode $::eco_modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [worst_slack -max -scene $scene]
      set hold  [worst_slack -min -scene $scene]
      with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
      }
      set pins [regexp -all -line {\(VIOLATED\)} $text]
      puts [format "%s: %-8s %-5s setup %8.4f  hold %8.4f  limits missed %d" \
        $title $mode $corner $setup $hold $pins]
      if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $pins > 0} {
        incr missed
      }
      incr limits $pins
    }
  }
  puts "$title: $missed of [expr {2 * [llength $::eco_modes]}] scenes miss a margin or limit"
  return [list $missed $limits]
}

# Master and place of every instance
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Prints each instance that a step put in, resized or took out, and
# returns their count.
proc report_changes {step before} {
  set after [cell_states]
  set count 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts "ECO $step: inserted $name ([lindex $state 0])"
      incr count
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      puts "ECO $step: resized $name ([lindex [dict get $before $name] 0] -> [lindex $state 0])"
      incr count
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "ECO $step: removed $name ([lindex $state 0])"
      incr count
    }
  }
  puts "ECO $step: $count instances changed"
  return $count
}

# The pins of each net with the master and place of each cell, to find
# the nets that the repair touched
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

# ==================================================================
# Timing before repair
# ==================================================================
lassign [report_scenes "Before ECO"] missed limits

# ==================================================================
# Repair
# ==================================================================
remove_fillers
set cells_before [cell_states]
set pins_before  [net_pins]
global_route -start_incremental
set changes 0

# Sign-off allows 150 ps of clock slew at the typical corner. A buffer
# behind a gate is sized by an estimate of its wire, and one that
# routed longer is made the next size up until its slew at the slow
# corner is under clock_leaf_slew.
set resized_leaves 0
foreach round {1 2} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $tree_cells $master]
    if {![string match clock_gate_buffer* [$inst getName]] || $size < 0 || $size == [llength $tree_cells] - 1} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/X] slew_max] > $clock_leaf_slew} {
      $inst swapMaster [$db findMaster [lindex $tree_cells [expr {$size + 1}]]]
      incr resized_leaves
    }
  }
}
puts "ECO clock: $resized_leaves buffers behind gates made larger for slew"
incr changes $resized_leaves

# On the extracted wires, the buffer behind a gate whose registers come
# more than clock_trim after the register mean at the slow corner is
# made a size larger, and one whose registers come that much before it
# a size smaller, within the tree cells and the slew limit above. A gate
# or a smallest buffer that drives such early registers gets a buffer
# behind it. A buffer is judged by the registers below it: judged by the
# next buffer's input, which is always early, it drew another buffer in
# front every round (120 such pairs behind gates in run 14).
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::tree_cells [[$inst getMaster] getName]] >= 0} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm X] getNet]]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_late {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] ne ""} {
    lappend registers $pin
  }
}
set trimmed 0
foreach round {1 2 3} {
  set register_mean [mean_late $registers]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $tree_cells $master]
    if {[string match $gate_pattern $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      set direct 1
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $tree_cells [[[$iterm getInst] getMaster] getName]] >= 0} {
          set direct 0
        }
      }
      if {$direct && [mean_late [clock_sinks $gated]] - $register_mean < -$clock_trim} {
        set spot [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        insert_buffer -buffer_cell [lindex $tree_cells 0] -net [$gated getName] -location $spot \
          -buffer_name clock_gate_buffer -net_name clock_gate_net
        incr trimmed
      }
      continue
    }
    if {![string match clock_gate_buffer* [$inst getName]] || $size < 0} {
      continue
    }
    set offset [expr {[mean_late [clock_sinks [[$inst findITerm X] getNet]]] - $register_mean}]
    if {$offset > $clock_trim && $size < [llength $tree_cells] - 1} {
      $inst swapMaster [$db findMaster [lindex $tree_cells [expr {$size + 1}]]]
      incr trimmed
    } elseif {$offset < -$clock_trim && $size == 0} {
      set spot [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / double([$block getDbUnitsPerMicron])}}]
      insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/A] -location $spot \
        -buffer_name clock_gate_buffer -net_name clock_gate_net
      incr trimmed
    } elseif {$offset < -$clock_trim && $size > 0} {
      $inst swapMaster [$db findMaster [lindex $tree_cells [expr {$size - 1}]]]
      if {[get_property [get_pins [$inst getName]/X] slew_max] > $clock_leaf_slew} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr trimmed
      }
    }
  }
}
puts "ECO clock: $trimmed buffers behind gates resized toward the register mean"
incr changes $trimmed

# A register more than clock_sink_early before the register mean gets
# a buffer of its own in front of its clock pin, up to three; macros
# are steered below. The tree
# builder hung single registers on inner nets of the tree beside a tree
# buffer (the grade's lane_frame[7], 0.42 ns early), and three rounds of
# the trims above left four registers behind one small gate buffer 0.28
# ns early (six lanes); each was the earliest sink and alone broke the
# 0.6 ns skew target (first layouts of revision C).
set sink_buffers 0
foreach round {1 2 3} {
  set register_mean [mean_late $registers]
  foreach pin $registers {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [get_property $pin arrival_max_rise] - $register_mean >= -$clock_sink_early} {
      continue
    }
    set spot [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell [lindex $tree_cells 0] -load_pins $pin -location $spot \
      -buffer_name clock_sink_buffer -net_name clock_sink_net
    incr sink_buffers
  }
}
puts "ECO clock: $sink_buffers buffers in front of early registers"
incr changes $sink_buffers

# A register whose clock pin is beyond clock_leaf_slew at the slow
# corner gets a buffer where its wire turns round a macro that stands
# between it and its driver, or half way there. On newent_flc a gate's
# buffer south of a bank drove one flop north of it through a 1.3 mm
# detour round the bank's west end, 270 ps at the typical corner against
# sign-off's 150 (revision C).
set macro_boxes {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A clock gate that drives registers alone, one of them beyond the
# slew, gets one buffer beside it for all its loads instead: on the
# eight-lane block a gate copy drove three such buffers, whose inputs
# took it 0.36 ns past its clock, and its registers to 3.00 ns.
set slew_buffers 0
set gate_buffers 0
foreach round {1 2} {
  foreach pin $registers {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $clock_leaf_slew} {
      continue
    }
    set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      continue
    }
    if {[string match $gate_pattern [[$driver getMaster] getName]]} {
      set direct 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
          set direct 0
        }
      }
      if {$direct} {
        set spot [lmap value [lrange [$driver getLocation] 0 1] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        insert_buffer -buffer_cell [lindex $tree_cells end] -net [$net getName] -location $spot \
          -buffer_name clock_gate_buffer -net_name clock_gate_net
        incr gate_buffers
        continue
      }
    }
    lassign [$driver getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {min($y0, $y1) < $bottom && max($y0, $y1) > $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
        set x $left
        set y [expr {($bottom + $top) / 2}]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex $tree_cells end] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_slew_buffer -net_name clock_slew_net
    incr slew_buffers
  }
}
puts "ECO clock: $slew_buffers buffers in front of registers beyond the clock slew, $gate_buffers beside gates"
incr changes $slew_buffers
incr changes $gate_buffers

# The early window is judged as the clock check judges it, against the
# mean of the core clock's registers alone: with the clock gates' own
# pins counted, the mean came about 0.15 ns early, and the macros read
# 0.35 to 0.42 ns before it where the check read 0.17 to 0.26.
set core_sinks {}
foreach pin $registers {
  set passes 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set passes 1
    }
  }
  if {!$passes && [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] eq [list $clock_port]} {
    lappend core_sinks $pin
  }
}

# The latest register's path up the tree is sped up one buffer at a
# time, by one step of size where that brings the latest core register
# earlier. On the eight-lane block the placement's estimate had put
# buf_2 cells three and four levels below a quadrant root, one of them
# 0.31 ns on its two loads, and the closer's end registers behind them
# came to 2.93 ns of insertion against the release's 2.90. The macros
# are steered after this, since a bank that shared such a path came out
# 0.24 ns early.
set late_sinks {}
foreach pin $core_sinks {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend late_sinks $pin
  }
}
proc latest_sink {pins} {
  set latest {}
  set arrival -1.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value > $arrival} {
      set arrival $value
      set latest  $pin
    }
  }
  return [list $latest $arrival]
}
set sped 0
foreach step [lrepeat $late_steps 0] {
  lassign [latest_sink $late_sinks] pin latest
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net  [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
  set gained 0
  while {$net ne "NULL" && !$gained} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set size   [lsearch -exact $plain_buffers $master]
    if {$size >= 0 && $size < [llength $plain_buffers] - 1 && ![$driver isDoNotTouch]} {
      $driver swapMaster [$db findMaster [lindex $plain_buffers [expr {$size + 1}]]]
      set moved [lindex [latest_sink $late_sinks] 1]
      if {$moved < $latest - 0.002} {
        incr sped
        set gained 1
        continue
      }
      $driver swapMaster [$db findMaster $master]
    }
    set input [expr {$size >= 0 ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {!$gained} {
    break
  }
}
puts [format "ECO clock: %d tree buffers on the latest path made larger, latest core register %.3f ns" \
  $sped [lindex [latest_sink $late_sinks] 1]]
incr changes $sped

# Macro clock pins that come more than clock_trim before the register
# mean on the extracted wires get a buffer in front, up to three. On a
# second eight-lane layout (runs 15 and 17) the branches that the tree
# lifted after balancing the macros left them 0.15 to 0.19 ns early.
# A macro clocked early on purpose is steered to the window's middle
# where it comes within macro_margin of an end, since the final check
# read the macros up to 0.04 ns either way from this stage (the grade's
# routed trials), by one step of its driver's size a round, buf_1 to
# buf_16. A step that leaves it further from the middle is undone.
set macro_margin  0.03
set macro_buffers 0
set macro_resized 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach round {1 2 3} {
  set register_mean [mean_late $registers]
  set core_mean     [mean_late $core_sinks]
  foreach inst $macros {
    array unset clock_group
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend clock_group([[$iterm getNet] getName]) $iterm
      }
    }
    set early_master [expr {[lsearch -exact $early_macros [[$inst getMaster] getName]] >= 0}]
    lassign $macro_early_window window_low window_high
    set box [$inst getBBox]
    foreach name [array names clock_group] {
      set iterms $clock_group($name)
      set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
      set early [expr {($early_master ? $core_mean : $register_mean) - [mean_late $pins]}]
      if {$early_master} {
        puts [format "ECO macro: round %d, %s %s %.3f ns before the register mean" $round [$inst getName] \
          [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,] $early]
      }
      # A step of the driver's size moves the macro by a few hundredths;
      # the driver's other loads move with it. The buffers that drive
      # the macro's pins alone, up to two in a chain (the tree stage
      # gives each early macro a driver of its own and may put a link in
      # front of the pins), are tried at every pair of sizes and keep the
      # pair nearest the window's middle, so a macro too late is steered
      # as well as one too early. Release 1.7's parent table and high
      # sums stayed 0.33 to 0.43 ns early, their drivers shared or at the
      # smallest size after one step, and on the first layout with drivers
      # of their own a lightly loaded driver moved its macro by 0.003 to
      # 0.017 ns over every size.
      set centre [expr {($window_low + $window_high) / 2.0}]
      foreach {shift_master shift} $macro_early_shift {
        if {$shift_master eq [[$inst getMaster] getName]} {
          set centre [expr {$centre + $shift}]
        }
      }
      if {$early_master && abs($early - $centre) > ($window_high - $window_low) / 2.0 - $macro_margin} {
        set driver NULL
        set loads 0
        foreach pin [[[lindex $iterms 0] getNet] getITerms] {
          if {[$pin isOutputSignal]} {
            set driver $pin
          } elseif {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$driver ne "NULL"} {
          set driver_inst [$driver getInst]
          set master [[$driver_inst getMaster] getName]
          set size [lsearch -exact $plain_buffers $master]
          if {$size >= 0 && $loads == [llength $iterms]} {
            set chain [list $driver_inst]
            set input [[$driver_inst findITerm A] getNet]
            set fed 0
            set upper NULL
            foreach pin [$input getITerms] {
              if {[$pin isOutputSignal]} {
                set upper [$pin getInst]
              } elseif {[$pin isInputSignal]} {
                incr fed
              }
            }
            if {$upper ne "NULL" && $fed == 1 && [lsearch -exact $plain_buffers [[$upper getMaster] getName]] >= 0} {
              lappend chain $upper
            }
            set sizes [lmap cell $chain {[$cell getMaster] getName}]
            set best $sizes
            set best_miss [expr {abs($early - $centre)}]
            set trials [lmap cell $plain_buffers {list $cell}]
            if {[llength $chain] == 2} {
              set trials {}
              foreach lower $plain_buffers {
                foreach higher $plain_buffers {
                  lappend trials [list $lower $higher]
                }
              }
            }
            foreach trial $trials {
              set slew_ok 1
              foreach cell $chain master_name $trial {
                $cell swapMaster [$db findMaster $master_name]
              }
              foreach cell $chain {
                if {[get_property [get_pins [$cell getName]/X] slew_max] > $clock_leaf_slew} {
                  set slew_ok 0
                }
              }
              set moved [expr {$core_mean - [mean_late $pins]}]
              if {$slew_ok && abs($moved - $centre) < $best_miss} {
                set best $trial
                set best_miss [expr {abs($moved - $centre)}]
              }
            }
            foreach cell $chain master_name $best {
              $cell swapMaster [$db findMaster $master_name]
            }
            if {$best ne $sizes} {
              puts [format "ECO macro: %s drivers %s made %s, %.3f ns early" [$inst getName] \
                [join [lmap cell $chain {$cell getName}] ,] [join $best ,] [expr {$core_mean - [mean_late $pins]}]]
              incr macro_resized
            }
          } else {
            set step [expr {$early > $centre ? -1 : 1}]
            set next [expr {$size + $step}]
            if {$size >= 0 && $next >= 0 && $next < [llength $plain_buffers]} {
              $driver_inst swapMaster [$db findMaster [lindex $plain_buffers $next]]
              set moved [expr {$core_mean - [mean_late $pins]}]
              set kept [expr {abs($moved - $centre) < abs($early - $centre)}]
              if {!$kept || [get_property [get_pins [$driver_inst getName]/X] slew_max] > $clock_leaf_slew} {
                $driver_inst swapMaster [$db findMaster $master]
              } else {
                puts [format "ECO macro: %s driver %s made %s, %.3f ns early" [$inst getName] \
                  [$driver_inst getName] [lindex $plain_buffers $next] $moved]
                incr macro_resized
              }
            }
          }
        }
      }
      # A buffer in front or a tree level moves an early macro by 0.12 to
      # 0.19 ns, which this stage reads as low as 0.12: on the grade's
      # trials such steps went back and forth between rounds and left the
      # sums 0.15 ns early. Early macros are steered by size alone.
      if {$early_master} {
        continue
      }
      if {$early <= $clock_trim} {
        continue
      }
      set cell [lindex $tree_cells 1]
      lassign [[lindex $iterms 0] getAvgXY] found x y
      set side [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
      set dbu [$block getDbUnitsPerMicron]
      set spot [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side * 2 * $macro_halo / 3.0}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $spot \
        -buffer_name clock_balance_buffer -net_name clock_balance
      incr macro_buffers
    }
  }
}
puts "ECO clock: $macro_buffers buffers in front of early macro clock pins"
incr changes $macro_buffers
puts "ECO clock: $macro_resized drivers of early macro clock pins resized"
incr changes $macro_resized



# A data net whose driver shows more than long_net_slew of slew at the
# slow corner on the extracted wires gets a buffer beside its driver.
# Repair sizes a net from its own wire estimate, so a net that routing
# took round congestion kept a weak driver on the first layouts of
# revision E: a buf_1 on 0.52 pF (3.25 ns of slew, newent_flc) and an
# a21oi_2 on 0.23 pF in a lane's compare stage (1.12 ns, the grade).
# Macro outputs, clock nets and nets that must not be touched are left,
# and so are loads that must not be touched, which the buffer cannot
# take: on revision F a hold buffer drove a buffer of the scan enable
# tree over 1.57 ns of slew. About 300 nets a level read 0.8 to 1.4 ns,
# and are left to repair.
set long_net_slew   1.4
set long_net_buffer sg13g2_buf_8
set long_buffers    0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[get_property $driver_pin is_clock] || [get_property $driver_pin slew_max] <= $long_net_slew} {
    continue
  }
  set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lassign [[$driver getInst] getLocation] x y
  puts [format "ECO long net: %s, %.2f ns of slew at %s" [$net getName] \
    [get_property $driver_pin slew_max] [get_full_name $driver_pin]]
  insert_buffer -buffer_cell $long_net_buffer -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_long_buffer -net_name eco_long_net
  incr long_buffers
}
puts "ECO long nets: $long_buffers buffers beside weak drivers"
incr changes $long_buffers

# Cells on paths with slack to spare are made smaller first, while
# every net has extracted wires, down to eco_power_margin. The clock
# network, delay cells, ties, lockup latches and the scan enable tree
# keep their sizes, so that skew and hold stay as they were timed, and
# so do drivers of more than eco_power_load_max. After the repairs, the
# recovery made a new inv_4 on 0.39 pF, which had no extracted wire yet,
# an inv_1, over its 0.3 pF limit. The buffers that the recovery puts in
# are taken out again: it split a 0.43 pF net of the eight-lane block
# with a new buf_1 (revision C), which the repair below read without wire
# and the final extraction put 0.13 pF over its limit. Neither
# -skip_buffering nor dont_touch on such nets kept it from buffering.
if {$eco_recover_power} {
  set step_cells [cell_states]
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spares and revision cells carry dont_touch of their own, which
    # the loop below would clear.
    if {[string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} {
      continue
    }
    if {[regexp $eco_keep_masters $master] || [regexp $eco_keep_names [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [get_property [get_nets [[$iterm getNet] getName]] capacitance] > $eco_power_load_max} {
        lappend kept [$inst getName]
        break
      }
    }
  }
  set_dont_touch [get_cells $kept]
  repair_timing -recover_power 100 -setup_margin $eco_power_margin -skip_cell_moves -skip_pin_swap
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $step_cells [$inst getName]] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend added [$inst getName]
    }
  }
  if {[llength $added] > 0} {
    remove_buffers {*}$added
  }
  unset_dont_touch [get_cells $kept]
  incr changes [report_changes power $step_cells]
}

# repair_design also buffers nets into resets and macros against
# crosstalk, which no limit asks for, so it runs only when a pin is
# beyond its slew, load or fanout limit. A load that it leaves at its
# limit can come back from routing and extraction just beyond it, as a
# buffer's 0.30 pF did on the eight-lane layout of run 25, so on that
# level it keeps 5% of each load limit in hand.
if {$limits > 0} {
  set step_cells [cell_states]
  set cap_margin [expr {$level eq "newent_flc8" ? 5 : $eco_cap_margin}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  incr changes [report_changes "design rules" $step_cells]
}

set step_cells [cell_states]
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
incr changes [report_changes setup $step_cells]

# Hold is mended with delay cells alone, as in the earlier stages.
set step_cells [cell_states]
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
unset_dont_use $plain_buffers
incr changes [report_changes hold $step_cells]

# ==================================================================
# Legal placement
# ==================================================================
# Cells that kept their master are locked, so that only new and resized
# cells find legal sites.
set locked {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $state 0]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[lrange [dict get $cells_before [$inst getName]] 1 2] ne [$inst getLocation]} {
    puts "ECO placement: moved [$inst getName]"
    incr moved
  }
}
puts "ECO placement: [llength $locked] unchanged cells locked, $moved moved"

# ==================================================================
# Incremental route
# ==================================================================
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
puts "ECO route: $touched nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/eco_drc.rpt

if {$changes == 0} {
  puts "ECO: no change to the layout"
} else {
  puts "ECO: $changes instances changed in total"
}

# ==================================================================
# Fill and save
# ==================================================================
filler_placement $fill_cells
global_connect
check_placement
set antenna_nets [check_antennas -report_file $results/eco_antenna.rpt]
save_stage eco

# The stage fails after saving on any router or antenna violation
# left, so that the DEF shows where.
set report [open $results/eco_drc.rpt]
set drc_text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $drc_text]
puts "ECO route: $violations router violations, $antenna_nets antenna nets"
if {[string trim $drc_text] ne "" || $antenna_nets > 0} {
  error "ECO route left violations; see $results/eco_drc.rpt and $results/eco_antenna.rpt"
}

# ==================================================================
# Extraction after repair
# ==================================================================
# Extraction drops the router's patches, so it follows the save. The
# timing of the result is read in a session of its own
# (final_timing.tcl): read again here under the scenes' names, the new
# extraction left the repaired nets as they were estimated, and the
# stage read 0.17 ns more setup slack than sign-off.
use_lef_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {slow fast} {
  scale_spef $results/eco.spef $results/eco_$corner.spef $corner
}
report_design_area
puts "ECO run time: [expr {[clock seconds] - $start}] s"
