# ------------------------------------------------------------------
# views.tcl    Timing model of the routed block, one mode and corner
# ------------------------------------------------------------------
# Each model is written in a session of its own: with more than one
# corner loaded, the fast view took the slow clock-to-output and would
# hide hold misses at the chip level.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set raw     $::env(VIEW_RAW)

# ==================================================================
# Design
# ==================================================================
read_block_lef
read_corner_liberty $corner
read_db $results/final.odb

# ==================================================================
# Constraints and parasitics
# ==================================================================
# The model's constraints leave out the board's driving cell, which the
# timing model would otherwise count into every arc. The SPEF of the
# slow and fast corners has its capacitance scaled as sign-off times
# them (rc_scale).
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# ==================================================================
# Checks without clock latency
# ==================================================================
# Where set_max_delay -ignore_clock_latency bounds a path from an input,
# the block is checked without the capture clock's latency, but the
# model counts that latency into the port's check. Each such end is
# measured here as port delay plus the register's own check, at zero
# transition, and scripts/lib_latency.py raises the port's check to the
# largest.
set path_limit 200000
set handle [open $raw.checks.tsv w]
puts $handle "# port\ttransition\tclock\tedge\tcheck_ns\tlatency_ns\tendpoint"
foreach port [all_inputs] {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay max -group_path_count $path_limit \
      -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      error "views: more than $path_limit ends from [get_full_name $port]"
    }
    set worst {}
    foreach end $ends {
      set clock [$end target_clk]
      if {![$end is_path_delay] || $clock in {NULL {}}} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time] \
        - [$end target_clk_delay]}]]
      if {$latency < 0.0005} {
        continue
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set check [expr {[sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]] - $start}]
      set edge [expr {[[$end target_clk_edge] transition] in {^ rise} ? "rise" : "fall"}]
      set key [list [get_name $clock] $edge]
      if {![dict exists $worst $key] || $check > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $check $latency [get_full_name [get_property $end endpoint]]]
      }
    }
    dict for {key found} $worst {
      lassign $key clock edge
      lassign $found check latency endpoint
      puts $handle [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s" [get_full_name $port] $transition $clock $edge \
        $check $latency $endpoint]
    }
  }
}
close $handle

# ==================================================================
# Model
# ==================================================================
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $raw.lib
