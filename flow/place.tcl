# ------------------------------------------------------------------
# place.tcl    Global and detailed placement with timing reports
# ------------------------------------------------------------------

set from_stage scan
source [file join [file dirname [info script]] design.tcl]

set_routing_layers -signal $signal_layers -clock $signal_layers

# ==================================================================
# Global placement
# ==================================================================
global_placement -timing_driven -density $place_density
save_stage global_place

# ==================================================================
# Scan chains
# ==================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]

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
