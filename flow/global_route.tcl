# ------------------------------------------------------------------
# global_route.tcl    Global route, timing and antenna repair
# ------------------------------------------------------------------

set from_stage       cts
set both_corners     1
set clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_incrementally {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# ==================================================================
# Global route
# ==================================================================
# Layers are chosen by congestion alone: with slack weighing in, the
# late nets took the short ways past the banks' west ends and left a
# few gcells there over capacity.
global_route -critical_nets_percentage 0 -allow_congestion \
  -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# ==================================================================
# Timing repair on the routes
# ==================================================================
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
route_incrementally
estimate_parasitics -global_routing

repair_hold $hold_margin
route_incrementally

# ==================================================================
# Antennas
# ==================================================================
repair_antennas $antenna_cell -ratio_margin $antenna_margin
route_incrementally
global_connect
check_placement
save_stage global_route

# ==================================================================
# Reports
# ==================================================================
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/global_route_setup.rpt
report_checks -path_delay min -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $results/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/global_route_drv.rpt

# A route with any gcell edge used beyond its capacity is not handed to
# the detailed router, unless ROUTE_OVERFLOW_LIMIT allows that many
# tracks. The report also lists edges that are just full, which are
# counted apart.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
set report   [open $results/global_route_congestion.rpt]
set overflow 0
set full     0
set listed   0
foreach line [split [read $report] \n] {
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage congestion]} {
    incr overflow [expr {max(0, $usage - $capacity)}]
    incr full [expr {$usage == $capacity}]
    incr listed $congestion
  }
}
close $report
puts "Overflow: $overflow tracks over capacity, $full gcell edges full, $listed listed as congested"
if {$overflow > $overflow_limit} {
  error "global route overflows by $overflow tracks, $overflow_limit allowed; see $results/global_route_congestion.rpt"
}
