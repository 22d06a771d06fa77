# ------------------------------------------------------------------
# place.tcl    Global and detailed placement with timing reports
# ------------------------------------------------------------------

set from_stage scan
source [file join [file dirname [info script]] design.tcl]

set_routing_layers -signal $signal_layers -clock $signal_layers

# ==================================================================
# Global placement
# ==================================================================
# Timing-driven placement keeps its own rebuffering unless told not to:
# in release 1.0 that left 9,400 buffers, most of which no later repair
# needed, 1,700 of them on the scan enable.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
save_stage global_place

# Synthesis buffers are dropped too; repair puts back those that a
# limit or a path needs, on the placed wires. There is no clock tree
# yet.
remove_buffers

# ==================================================================
# Read registers at their macro pins
# ==================================================================
# Before repair, which buffered the DOUT nets of flops that the placer
# had left far off
source [file join [file dirname [info script]] read_registers.tcl]
place_read_registers

# ==================================================================
# Spare cells and revision cells
# ==================================================================
source [file join [file dirname [info script]] spares.tcl]
place_spares

# ==================================================================
# Synchronizer stages side by side
# ==================================================================
# A synchronizer stage that stands more than a scan hop from the stage
# it drives is moved beside it, twice over for three stages, so that a
# flop of its domain can stand behind it in a chain and a first stage
# never ends a run before a lockup latch. On the first six-lane layout
# of revision E the core reset pulled the TAP's first reset stage 360 um
# from its second, and no tck flop stood within a hop of it. A layout
# that moved every stage, near or far, came out with one quadrant of
# its tree 0.75 ns later, so stages within a hop stay where they are.
set block        [ord::get_db_block]
set sync_pattern {(^|\.)u_[^.]*sync[^.]*\.}
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
# A hop here is the stitch's, the scan limit less its margin for moves.
set sync_hop     [expr {110.0 * [$block getDbUnitsPerMicron]}]

# Last stages first: a last stage drives resets or logic, not a further
# stage, and may stand with its first stage far from every other flop of
# its unit. It is moved beside the nearest of them on its own clock net,
# and the stages before it follow below. On revision G's six-lane layout
# the TAP's reset stages stood together 318 um from the nearest tck flop.
# The core reset's stages belong to no unit, so every flop on their
# clock net is a candidate. Left where they stood on a later eight-lane
# layout, 282 um from the nearest such flop among flops behind the
# gates of another quadrant, they found no flop of their branch to stand
# behind in a chain.
set sync_last 0
foreach sync_inst [$block getInsts] {
  set sync_name   [$sync_inst getName]
  set sync_output [$sync_inst findITerm Q]
  if {![regexp -indices $sync_pattern $sync_name sync_match] || $sync_output eq "NULL" || [$sync_output getNet] eq "NULL"} {
    continue
  }
  set sync_parent [string range $sync_name 0 [string last . $sync_name]]
  set sync_unit   [string range $sync_name 0 [lindex $sync_match 0]]
  if {[lindex $sync_match 0] == 0} {
    set sync_unit ""
  }
  set sync_is_last 1
  foreach sync_load [[$sync_output getNet] getITerms] {
    if {[$sync_load getInst] ne $sync_inst && [[$sync_load getMTerm] getName] eq "D" &&
        [string first $sync_parent [[$sync_load getInst] getName]] == 0} {
      set sync_is_last 0
    }
  }
  if {!$sync_is_last} {
    continue
  }
  lassign [$sync_inst getLocation] sync_x sync_y
  set sync_clock   [[$sync_inst findITerm CLK] getNet]
  set nearest      ""
  set nearest_hop  0
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {![regexp {^sg13g2_s?df} [[$other getMaster] getName]] || [regexp $sync_pattern $other_name] ||
        ($sync_unit ne "" && [string first $sync_unit $other_name] != 0) || [[$other findITerm CLK] getNet] ne $sync_clock} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set hop [expr {abs($sync_x - $other_x) + abs($sync_y - $other_y)}]
    if {$nearest eq "" || $hop < $nearest_hop} {
      set nearest     $other
      set nearest_hop $hop
    }
  }
  if {$nearest ne "" && $nearest_hop > $sync_hop} {
    lassign [$nearest getLocation] other_x other_y
    $sync_inst setLocation [expr {$other_x + 2 * $site_width}] $other_y
    incr sync_last
  }
}
puts "Synchronizers: $sync_last last stages more than a hop from their unit's flops moved beside the nearest"

set sync_moves   {}
foreach sync_inst [$block getInsts] {
  set sync_output [$sync_inst findITerm Q]
  if {![regexp $sync_pattern [$sync_inst getName]] || $sync_output eq "NULL" || [$sync_output getNet] eq "NULL"} {
    continue
  }
  set sync_parent [string range [$sync_inst getName] 0 [string last . [$sync_inst getName]]]
  foreach sync_load [[$sync_output getNet] getITerms] {
    set sync_next [$sync_load getInst]
    if {$sync_next ne $sync_inst && [[$sync_load getMTerm] getName] eq "D" &&
        [string first $sync_parent [$sync_next getName]] == 0} {
      lassign [$sync_inst getLocation] sync_x sync_y
      lassign [$sync_next getLocation] next_x next_y
      if {abs($sync_x - $next_x) + abs($sync_y - $next_y) > $sync_hop} {
        lappend sync_moves [list $sync_inst $sync_next]
      }
    }
  }
}
foreach sync_pass {1 2} {
  foreach sync_move $sync_moves {
    lassign $sync_move sync_inst sync_next
    lassign [$sync_next getLocation] sync_x sync_y
    $sync_inst setLocation [expr {$sync_x + 2 * $site_width}] $sync_y
  }
}
puts "Synchronizers: [llength $sync_moves] stages more than a hop away moved beside the stage they drive"

# ==================================================================
# Scan chains
# ==================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]

# ==================================================================
# Constant nets and scan enable
# ==================================================================
source [file join [file dirname [info script]] fanout_plan.tcl]
plan_ties
plan_scan_enable

# ==================================================================
# Repair and legalization
# ==================================================================
# Liberty allows 2.5 ns of slew, which let weak drivers on long nets
# cost over a nanosecond on the broadcasts to the lanes, so repair
# works to tighter limits. scan_en is held by case analysis and needs
# -case_ports for its tree.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement

# Legalization moves some channel cells up to 100 um, across a bank,
# and cost 1.5 ns on lane paths; setup repair after it wins that back,
# and its own cells land in place.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# ==================================================================
# Clock gates beside their flops
# ==================================================================
source [file join [file dirname [info script]] gate_split.tcl]

# ==================================================================
# Scan chains on the final places
# ==================================================================
# Timing repair and legalization move some flops by hundreds of microns
# and across the quadrant lines of the clock tree, so the chains are
# stitched again, holding the flops near those lines while the new
# latches and scan buffers are legalized.
set scan_hold 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Each copy made a new load on the scan enable, so its tree is planned
# again.
check_gate_copies
plan_ties
plan_scan_enable
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement
foreach inst $scan_held {
  $inst setPlacementStatus PLACED
}
check_placement

# Every placed cell must reach the supply pins, so a broken grid stops
# the flow here rather than at sign-off.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
save_stage detail_place

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_drv.rpt

# ==================================================================
# Congestion probe
# ==================================================================
# A global route of the placed cells, only to read the congestion; the
# database was saved before it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results/place_congestion.rpt
