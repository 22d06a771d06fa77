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
# behind it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# Cells on paths with slack to spare are made smaller first, while
# every net has extracted wires, down to eco_power_margin. The clock
# network, delay cells, ties, lockup latches and the scan enable tree
# keep their sizes, so that skew and hold stay as they were timed, and
# so do drivers of more than eco_power_load_max. After the repairs, the
# recovery made a new inv_4 on 0.39 pF, which had no extracted wire yet,
# an inv_1, over its 0.3 pF limit.
if {$eco_recover_power} {
  set step_cells [cell_states]
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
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
  unset_dont_touch [get_cells $kept]
  incr changes [report_changes power $step_cells]
}

# repair_design also buffers nets into resets and macros against
# crosstalk, which no limit asks for, so it runs only when a pin is
# beyond its slew, load or fanout limit.
if {$limits > 0} {
  set step_cells [cell_states]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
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
