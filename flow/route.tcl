# ------------------------------------------------------------------
# route.tcl    Detailed route, routed hold repair and fill
# ------------------------------------------------------------------

set from_stage       global_route
set both_corners     1
set clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
# Metal1 carries no signal wires: the router kept the LEF's spacing from
# the SRAMs' Metal1 edges, which is less than the kit's rule for wide
# metal (M1.e).
lassign [split $route_layers -] bottom_layer top_layer

proc route_in_detail {} {
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $::results/route_drc.rpt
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

# An edit on routed nets: the wires of every net whose pins changed are
# taken out, and those nets are routed again.
proc routed_edit {script} {
  set before [net_pins]
  global_route -start_incremental
  uplevel #0 $script
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  route_in_detail
  puts "Routed edit: $touched nets routed again"
}

# ==================================================================
# Detailed route
# ==================================================================
route_in_detail

# ==================================================================
# Antennas
# ==================================================================
# Diodes need free sites, so this comes before the fill.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  routed_edit {repair_antennas $antenna_cell -ratio_margin $antenna_margin}
}

# ==================================================================
# Hold on extracted wires
# ==================================================================
# Estimates on global routes differ from extraction by tens of ps on
# short paths, so hold is checked again on the extracted routes in both
# views, and mended there where it falls short.
for {set round 0} {$round < $hold_rounds} {incr round} {
  extract_for_timing route
  set worst [worst_hold]
  puts "Routed hold round $round: worst hold slack $worst ns"
  if {$worst >= $route_hold_margin} {
    break
  }
  routed_edit {repair_hold $route_hold_margin}
}

# Extraction drops the router's patches; a last pass puts them back.
route_in_detail

# ==================================================================
# Fill
# ==================================================================
# Plain fill cells only: decaps break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/route_antenna.rpt
save_stage route

# ==================================================================
# Reports
# ==================================================================
# Extraction drops the router's patches, so it follows the save.
extract_for_timing route
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/route_setup.rpt
report_checks -path_delay min -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_drv.rpt
