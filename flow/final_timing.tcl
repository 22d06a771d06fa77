# ------------------------------------------------------------------
# final_timing.tcl    Timing of the final layout in every scene
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set results $::env(RESULTS)
set clock_tree_built 1
set constraints_dir [file dirname $::env(SDC)]
set_thread_count $threads

# ==================================================================
# Layout and parasitics
# ==================================================================
# A session of its own, so that no parasitics of the repair linger. The
# corners read OpenRCX's extraction (rcx.tcl), scaled as sign-off scales
# it: with the router's extraction of the ECO stage, func/slow setup of
# run 14 read 0.210 ns against sign-off's 0.283.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
set libraries(slow) [list $cell_lib]
set libraries(fast) [list $fast_cell_lib]
foreach master $sram_masters {
  lappend libraries(slow) $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
  lappend libraries(fast) $kit/sg13g2_sram/lib/${master}_${fast_sram_corner}.lib
}
foreach library [concat $libraries(slow) $libraries(fast)] {
  read_liberty $library
}
read_def $results/eco.def
foreach corner {slow fast} {
  read_spef -name final_$corner $results/eco_rcx_$corner.spef
}
foreach mode $eco_modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef final_$corner
  }
  read_sdc [file join $constraints_dir $mode.sdc]
  set_propagated_clock [all_clocks]
}

# ==================================================================
# Slack and limits
# ==================================================================
# The release keeps setup_floor and hold_floor in every scene, and no
# pin beyond a limit.
set report [open $results/final_timing.rpt w]
puts $report "Timing of $results/eco.def, OpenRCX extraction scaled by corner"
puts $report [format "%-8s %-5s %10s %10s %8s" mode corner "setup ns" "hold ns" limits]
set missed 0
foreach mode $eco_modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    with_output_to_variable text {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    set setup  [worst_slack -max -scene $scene]
    set hold   [worst_slack -min -scene $scene]
    set limits [regexp -all -line {\(VIOLATED\)} $text]
    puts $report [format "%-8s %-5s %10.4f %10.4f %8d" $mode $corner $setup $hold $limits]
    if {$setup < $setup_floor || $hold < $hold_floor || $limits > 0} {
      incr missed
    }
  }
}
if {$missed > 0} {
  puts $report "FAIL final timing: $missed of [expr {2 * [llength $eco_modes]}] scenes under setup $setup_floor ns,\
    hold $hold_floor ns or beyond a limit"
} else {
  puts $report "PASS final timing: every scene at setup $setup_floor ns and hold $hold_floor ns or more, no limit missed"
}
close $report
