# ------------------------------------------------------------------
# eco.tcl    Timing repair on the routed layout
# ------------------------------------------------------------------

set from_stage       route
set clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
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

# repair_design also buffers nets into resets and macros against
# crosstalk, which no limit asks for, so it runs only when a pin is
# beyond its slew, load or fanout limit.
set changes 0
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
# Timing after repair
# ==================================================================
# Extraction drops the router's patches, so it follows the save.
use_lef_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {slow fast} {
  scale_spef $results/eco.spef $results/eco_$corner.spef $corner
  read_spef -name routed_$corner $results/eco_$corner.spef
}
report_scenes "After ECO"
report_design_area
puts "ECO run time: [expr {[clock seconds] - $start}] s"
